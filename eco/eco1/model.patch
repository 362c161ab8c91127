--- a/model/nbc_model.py
+++ b/model/nbc_model.py
@@ -151,7 +151,7 @@
         top = max(logits)
         best = logits.index(top)
         second = max(logits[:best] + logits[best + 1:])
-        quality = min(255, (top - second) >> 4)
+        quality = min(255, (top - second) >> 3)
         if best != 0 and best != previous:
             bases.append((best, quality))
         previous = best

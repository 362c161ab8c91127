# deliberate test bug: the setup arc of m_axis_tready is dropped from a copy
# of a timing model.
# ==============================================================================
# model_arc_dropped.py: planted fault for the port timing check
# ==============================================================================
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    liberty = text.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


pin = liberty.find('pin("m_axis_tready")')
if pin < 0:
    sys.exit(f"model_arc_dropped: no pin m_axis_tready in {source}")
pin_end = group_end(liberty, pin)
dropped = 0
search = pin
while True:
    start = liberty.find("timing()", search, pin_end)
    if start < 0:
        break
    end = group_end(liberty, start)
    if "timing_type : setup_rising;" in liberty[start:end]:
        line_start = liberty.rindex("\n", 0, start) + 1
        liberty = liberty[:line_start] + liberty[end:].lstrip(" ").lstrip("\n")
        dropped += 1
        break
    search = end
if dropped != 1:
    sys.exit(f"model_arc_dropped: no setup arc on m_axis_tready in {source}")
with open(target, "w") as text:
    text.write(liberty)

#==============================================================================
# releases.mk: releases 1.4 and 1.4.1 rebuilt from their commits
#==============================================================================
# Each release is exported from its commit into a folder of its own and
# built there with its own Makefile. The final DEF must equal its record's,
# byte for byte, and the sign-off's slack and electrical checks then run on
# it with the configuration of that commit. The lock and the function are
# left out: the lock now holds release 1.5's sources.
RELEASES         := build/releases
RELEASE_CHECKS   := slack,electrical

# Commits and the sha256 of each record's final DEF (record-8, record-9)
RELEASE_1_4      := 42bb886
RELEASE_1_4_SHA  := 973e1fe3d21ceec310d92e83e58411abc9082e1d7ce1379d7f0ee6256a2cc34d
RELEASE_1_4_1    := cc0ff34
RELEASE_1_4_1_SHA := f67210e9f79d83f4de1b5892e40bfea0de274aeecc1ebf10bce21e266152551b

.PHONY: pin-table release-1.4-layout release-1.4 release-1.4.1 releases

define release_export
	@git cat-file -e $(1)^{commit} 2>/dev/null || { echo "$(2): commit $(1) is not in this checkout"; exit 1; }
	@if test "$$(cat $(RELEASES)/$(2)/.commit 2>/dev/null)" != "$$(git rev-parse $(1))"; then \
	  rm -rf $(RELEASES)/$(2) && mkdir -p $(RELEASES)/$(2) && git archive $(1) | tar -x -C $(RELEASES)/$(2) \
	    && git rev-parse $(1) > $(RELEASES)/$(2)/.commit; \
	fi
endef

define release_compare
	@test -s $(1) || { echo "$(3): no final DEF $(1)"; exit 1; }
	@test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$(2)" \
	    || { echo "$(3): FAIL final DEF sha256 $$(sha256sum < $(1) | cut -d' ' -f1), record $(2)"; exit 1; }
	@echo "$(3): final DEF equals the record's (sha256 $(2))"
endef

# Release 1.4's layout is also the start of the frozen check of release 1.5
RELEASE_1_4_DEF := $(RELEASES)/1.4/build/nemours_bc/final.def

release-1.4-layout:
	$(call release_export,$(RELEASE_1_4),1.4)
	$(MAKE) -C $(RELEASES)/1.4 final > $(RELEASES)/1.4.log 2>&1 || { tail -20 $(RELEASES)/1.4.log; exit 1; }
	$(call release_compare,$(RELEASE_1_4_DEF),$(RELEASE_1_4_SHA),release-1.4)

release-1.4: release-1.4-layout
	cd $(RELEASES)/1.4 && $(SIGNOFF) run signoff/nemours_bc.toml --only $(RELEASE_CHECKS) --out build/signoff_checks -j $(SIGNOFF_J)

release-1.4.1:
	$(call release_export,$(RELEASE_1_4_1),1.4.1)
	$(MAKE) -C $(RELEASES)/1.4.1 eco1 > $(RELEASES)/1.4.1.log 2>&1 || { tail -20 $(RELEASES)/1.4.1.log; exit 1; }
	$(call release_compare,$(RELEASES)/1.4.1/build/nemours_bc/final.def,$(RELEASE_1_4_SHA),release-1.4.1)
	$(call release_compare,$(RELEASES)/1.4.1/build/eco1/final.def,$(RELEASE_1_4_1_SHA),release-1.4.1)
	cd $(RELEASES)/1.4.1 && $(SIGNOFF) run signoff/nemours_bc_eco1.toml --only $(RELEASE_CHECKS) --out build/signoff_checks -j $(SIGNOFF_J)

releases: release-1.4 release-1.4.1

# The pins that the chip's top level holds: those that release 1.4's pin
# placer put, at its places. The floorplan places the rest by rule.
HELD_PORTS := m_axis_* clk rst_n pclk presetn apb_* scan_en scan_mode scan_in[15] scan_out[15]

pin-table: release-1.4-layout
	python3 scripts/pin_table.py $(RELEASE_1_4_DEF) --release 1.4 --out flow/pins_release_1_4.tcl --ports $(foreach port,$(HELD_PORTS),'$(port)')

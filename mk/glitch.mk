# Glitch screen of the clock and crossing nets
#
#   make check-glitch               peak crosstalk noise of both levels at SS and FF

ifndef glitch_loaded
glitch_loaded := 1

GLITCH = $(CHECK_OUT)/glitch
# Another limit is only for trying the check, never for a record.
GLITCH_LIMIT ?= 0.25
lli_shard_GLITCH_SPEF ?= $(CHECK_OUT)/coupling/lli_shard_SS.coupled.spef
lli_top_GLITCH_SPEF ?= $(CHECK_OUT)/coupling/lli_top_SS.coupled.spef

# A timer session per level and corner writes the victims and every net's slews, and
# glitch.py bounds the noise from the coupled extraction that check-coupling writes.
# The build files are named in the recipe, not as prerequisites, so that the check never
# rebuilds a stage. A stale table is removed first, so that a stopped session fails.
.PHONY: check-glitch
check-glitch: THREADS = 4
check-glitch: scripts/checks/glitch.tcl scripts/checks/glitch.py
	@mkdir -p $(GLITCH)
	@status=0; for level in $(CHECK_LEVELS); do \
	  build=$(BUILD)/lli_shard; spef=$(lli_shard_GLITCH_SPEF); clocks="$(lli_shard_CHECK_CLOCKS)"; \
	  if [ $$level = lli_top ]; then build=$(CHECK_TOP_BUILD); spef=$(lli_top_GLITCH_SPEF); clocks="$(lli_top_CHECK_CLOCKS)"; fi; \
	  missing=""; for file in $$spef $$build/final.odb constraints/$$level.func.sdc $$build/$$level.spef; do \
	    [ -s $$file ] || missing="$$missing $$file"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "glitch: FAIL ($$level): missing$$missing (make check-coupling writes the coupled SPEF)"; \
	    status=1; continue; \
	  fi; \
	  tables=""; for corner in SS FF; do \
	    table=$(GLITCH)/$${level}_$$corner.nets; rm -f $$table; \
	    FLOW_LEVEL=$$level FLOW_BUILD=$$build FLOW_BLOCK_VIEWS=$(BUILD)/lli_shard FLOW_CORNER=$$corner \
	      CHECK_SDC=constraints/$$level.func.sdc CHECK_SPEF=$$build/$$level.spef CHECK_COUPLED_SPEF=$$spef \
	      CHECK_CLOCKS="$$clocks" CHECK_TABLE=$$table \
	      $(PNR_RUN) scripts/checks/glitch.tcl > $(GLITCH)/$${level}_$$corner.log 2>&1; \
	    result=$$?; grep -h '^glitch' $(GLITCH)/$${level}_$$corner.log; \
	    if [ $$result != 0 ]; then \
	      echo "glitch: $$level $$corner: the timer session stopped"; tail -3 $(GLITCH)/$${level}_$$corner.log; \
	    fi; \
	    tables="$$tables $$corner=$$table"; \
	  done; \
	  $(PYTHON_EXE) scripts/checks/glitch.py $$level $$spef $$tables --limit $(GLITCH_LIMIT) --reports $(GLITCH) \
	    || status=1; \
	done; exit $$status

endif

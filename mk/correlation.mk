# Shard timing views against flat timing of the routed top
#
#   make check-view-correlation     clock tree paths, mean clock arrival, input checks and
#                                   clock-to-output of the shard's views by port group, at SS and FF
#
# CORRELATION_VIEWS names the folder of the views under test (lli_shard_CORNER.lib and
# lli_shard_CORNER.clock_mean).

ifndef correlation_loaded
correlation_loaded := 1

CORRELATION_VIEWS ?= $(BUILD)/lli_shard
CORRELATION_OUT ?= $(CHECK_OUT)/correlation
CORRELATION_LIMIT_PS := 10

# The views and the delivered SDC are named in the recipe, not as prerequisites, so that the
# check never reruns the abstract or a layout stage.
.PHONY: check-view-correlation
check-view-correlation: THREADS = 4
check-view-correlation: $(CHECK_SCRIPTS)/view_correlation.tcl
	@mkdir -p $(CORRELATION_OUT)
	@[ "$(CHECK_STAGE)" = final ] || { echo "view_correlation: FAIL: the routed levels are needed, not $(CHECK_STAGE)"; exit 1; }
	@status=0; for corner in SS FF; do \
	  libs="$(call check_libs,SS)"; shard_spef=$(lli_shard_CHECK_SPEF_SS); top_spef=$(lli_top_CHECK_SPEF_SS); \
	  if [ $$corner = FF ]; then \
	    libs="$(call check_libs,FF)"; shard_spef=$(lli_shard_CHECK_SPEF_FF); top_spef=$(lli_top_CHECK_SPEF_FF); \
	  fi; \
	  for file in $(CORRELATION_VIEWS)/lli_shard_$$corner.lib $(CORRELATION_VIEWS)/lli_shard_$$corner.clock_mean \
	    $(CHECK_TOP_BUILD)/lli_top.func.sdc $(lli_shard_CHECK_NETLIST) $(lli_top_CHECK_NETLIST) \
	    $$shard_spef $$top_spef; do \
	    [ -s $$file ] || { echo "view_correlation: FAIL ($$corner): no $$file"; status=1; continue 2; }; \
	  done; \
	  export CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SRAMS="$(TIMING_SRAMS)" \
	    CHECK_VIEW=$(CORRELATION_VIEWS)/lli_shard_$$corner.lib CHECK_MEAN=$(CORRELATION_VIEWS)/lli_shard_$$corner.clock_mean \
	    CHECK_SDC=$(CHECK_TOP_BUILD)/lli_top.func.sdc \
	    CHECK_SHARD_NETLIST=$(lli_shard_CHECK_NETLIST) CHECK_TOP_NETLIST=$(lli_top_CHECK_NETLIST) \
	    CHECK_SHARD_SPEF=$$shard_spef CHECK_TOP_SPEF=$$top_spef \
	    CHECK_PINS=$(CORRELATION_OUT)/pins_$$corner.txt CHECK_LIMIT_PS=$(CORRELATION_LIMIT_PS) \
	    CHECK_REPORT=$(CORRELATION_OUT)/$$corner.rpt; \
	  rm -f $(CORRELATION_OUT)/pins_$$corner.txt $(CORRELATION_OUT)/$$corner.rpt; \
	  CHECK_SIDE=view $(PNR_RUN) $(CHECK_SCRIPTS)/view_correlation.tcl > $(CORRELATION_OUT)/view_$$corner.log 2>&1 \
	    || { echo "view_correlation: FAIL ($$corner): the session with the views stopped"; \
	         tail -5 $(CORRELATION_OUT)/view_$$corner.log; status=1; continue; }; \
	  CHECK_SIDE=flat $(PNR_RUN) $(CHECK_SCRIPTS)/view_correlation.tcl > $(CORRELATION_OUT)/flat_$$corner.log 2>&1 \
	    || status=1; \
	  grep -h '^view_correlation' $(CORRELATION_OUT)/flat_$$corner.log; \
	  grep -q "^view_correlation: PASS ($$corner)" $(CORRELATION_OUT)/flat_$$corner.log || { status=1; \
	    grep -q "^view_correlation: FAIL ($$corner)" $(CORRELATION_OUT)/flat_$$corner.log \
	      || { echo "view_correlation: FAIL ($$corner): the flat session stopped"; tail -5 $(CORRELATION_OUT)/flat_$$corner.log; }; }; \
	done; exit $$status

endif

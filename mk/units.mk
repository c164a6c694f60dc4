# Unit benches outside the held bench (tb/)
#
#   make check-units           the SRAM clock gate bench on the three wrappers: a macro's clock
#                              pin rises exactly in the cycles whose enable or scan_en is high,
#                              and reads return what was written
#   make check-units-mutants   the same bench on copies of each wrapper with one gate's enable
#                              tied to 1'b1 and to 1'b0; passes only if every copy fails it
#   make check-units-writes    the write enables of the shard's bloom regfiles and banks, compared
#                              cycle by cycle with a reference model on lli_shard
#   make check-units-writes-mutant
#                              the same bench on a copy of the shard's bloom unit with the write
#                              enable of regfile 1 tied to 1'b1; passes only if the bench fails it
#   make check-units-victim    lookups at the ports of lli_top while an append updates a shard's
#                              carried victim in place; every lookup accepted after the append's
#                              second beat must hit with its slot
#   make check-units-victim-mutant
#                              the same bench with the victim guard of the shard's window held at
#                              0 outside reset; passes only if the bench fails it
#
# The ICG cell's model is read from the kit at run time; nothing of the kit is copied.

ifndef units_loaded
units_loaded := 1

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
UNITS := $(BUILD)/units
UNIT_SEED ?= 1
UNIT_CYCLES ?= 6000
UNIT_BENCH := tests/units/sram_clock_tb.sv
UNIT_WRAPPERS := rtl/common/lli_bank_ram.v rtl/common/lli_bloom_regfile.v rtl/common/lli_page_ram.v
UNIT_SOURCES := rtl/common/lli_clock_gate.v $(UNIT_WRAPPERS) models/fakeram_256x64.v \
  models/fakeregfile_128x64.v models/fakeram_256x128.v
# WRAPPER:GATE instance of each mutant
UNIT_GATES := lli_bank_ram:u_clock_gate lli_bloom_regfile:u_read_gate lli_bloom_regfile:u_write_gate \
  lli_page_ram:u_clock_gate
UNIT_TIES := 1 0

define unit_need_simulate
$(if $(value simulate),,$(error 'simulate' is not defined in tools/tools.mk))
endef

# The kit's cell file that holds the ICG, found at run time
unit_icg_model = $$(grep -l 'module ICGx1_ASAP7_75t_R\b' $(PLATFORM_DIR)/verilog/stdcell/*.v | head -1)

# One run of the bench: $(call unit_run,WORK,WRAPPER FILES) writes WORK/files.f and WORK/sim.log
define unit_run
mkdir -p $(1) && icg=$(unit_icg_model) && [ -n "$$icg" ] \
  || { echo "sram_clock: FAIL: no ICGx1_ASAP7_75t_R in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
{ echo $$icg; echo rtl/common/lli_clock_gate.v; for file in $(2); do echo $$file; done; \
  echo models/fakeram_256x64.v; echo models/fakeregfile_128x64.v; echo models/fakeram_256x128.v; \
  echo $(UNIT_BENCH); } > $(1)/files.f; \
$(call simulate,$(1)/files.f,sram_clock_tb) --seed $(UNIT_SEED) +cycles=$(UNIT_CYCLES) > $(1)/sim.log 2>&1
endef

.PHONY: check-units check-units-mutants
check-units: $(UNIT_BENCH) $(UNIT_SOURCES)
	$(unit_need_simulate)
	@status=0; $(call unit_run,$(UNITS)/sram_clock,$(UNIT_WRAPPERS)) || status=1; \
	grep -h -i '^sram_clock:\|error' $(UNITS)/sram_clock/sim.log | head -40; \
	[ $$(grep -c '^sram_clock: PASS' $(UNITS)/sram_clock/sim.log) = 3 ] || status=1; \
	if [ $$status = 0 ]; then echo "check-units: PASS (seed $(UNIT_SEED), log $(UNITS)/sram_clock/sim.log)"; \
	else echo "check-units: FAIL (log $(UNITS)/sram_clock/sim.log)"; fi; exit $$status

# Each mutant is a sed copy of one wrapper in the build folder, its gate's enable tied off.
# A mutant counts as caught only when the bench itself reports that wrapper failing and the
# simulator exits non-zero; a copy that sed left unchanged, or a run that stops before the
# bench's verdict, fails this target.
check-units-mutants: $(UNIT_BENCH) $(UNIT_SOURCES)
	$(unit_need_simulate)
	@status=0; for gate in $(UNIT_GATES); do for tie in $(UNIT_TIES); do \
	  wrapper=$${gate%%:*}; instance=$${gate#*:}; work=$(UNITS)/mutants/$${wrapper}.$${instance}.en$$tie; \
	  mkdir -p $$work; \
	  sed "/lli_clock_gate  *$$instance\b/,/);/ s/\(\.enable  *\)([^)]*)/\1(1'b$$tie)/" \
	    rtl/common/$$wrapper.v > $$work/$$wrapper.v; \
	  if cmp -s rtl/common/$$wrapper.v $$work/$$wrapper.v; then \
	    echo "check-units-mutants: FAIL: $$wrapper $$instance: sed made no mutant"; status=1; continue; fi; \
	  wrappers=$$(for file in $(UNIT_WRAPPERS); do \
	    if [ $$file = rtl/common/$$wrapper.v ]; then echo $$work/$$wrapper.v; else echo $$file; fi; done); \
	  $(call unit_run,$$work,$$wrappers); result=$$?; \
	  verdict=$$(grep -h "^sram_clock: [A-Z]* $$wrapper:" $$work/sim.log); \
	  first=$$(grep -h -i -m1 "error.*sram_clock: $$wrapper:" $$work/sim.log | sed 's/^.*sram_clock: //'); \
	  if [ $$result != 0 ] && echo "$$verdict" | grep -q '^sram_clock: FAIL'; then \
	    echo "mutant $$wrapper $$instance .enable(1'b$$tie): caught (exit $$result): $$first"; \
	  else \
	    echo "mutant $$wrapper $$instance .enable(1'b$$tie): SURVIVED (exit $$result; $$verdict)"; status=1; fi; \
	done; done; \
	if [ $$status = 0 ]; then echo "check-units-mutants: PASS (every mutant failed the bench)"; \
	else echo "check-units-mutants: FAIL"; fi; exit $$status

# Write enables of the shard's SRAMs
WRITES_BENCH := tests/units/write_enable_tb.sv
WRITES_SEED ?= 1
WRITES_COMMON := rtl/common/lli_h3.v rtl/common/lli_clock_gate.v rtl/common/lli_bank_ram.v \
  rtl/common/lli_bloom_regfile.v
WRITES_SHARD := $(sort $(wildcard rtl/shard/lli_shard*.v))
WRITES_CASES := tests/cases/h3_rows.hex tests/cases/row_sets.hex
# The mutant's file and the regfile instance whose write enable it ties to 1
WRITES_MUTANT_FILE := rtl/shard/lli_shard_bloom.v
WRITES_MUTANT_INSTANCE := u_regfile1

# One run of the bench: $(call writes_run,WORK,SHARD FILES) writes WORK/files.f and WORK/sim.log
define writes_run
mkdir -p $(1) && icg=$(unit_icg_model) && [ -n "$$icg" ] \
  || { echo "write_enable: FAIL: no ICGx1_ASAP7_75t_R in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
{ echo +incdir+rtl; echo $$icg; for file in $(WRITES_COMMON) $(2); do echo $$file; done; \
  echo models/fakeram_256x64.v; echo models/fakeregfile_128x64.v; echo $(WRITES_BENCH); } > $(1)/files.f; \
$(call simulate,$(1)/files.f,write_enable_tb) --seed $(WRITES_SEED) > $(1)/sim.log 2>&1
endef

.PHONY: check-units-writes check-units-writes-mutant
check-units-writes: $(WRITES_BENCH) $(WRITES_COMMON) $(WRITES_SHARD) $(WRITES_CASES)
	$(unit_need_simulate)
	@status=0; $(call writes_run,$(UNITS)/write_enable,$(WRITES_SHARD)) || status=1; \
	grep -h -i '^write_enable:\|error' $(UNITS)/write_enable/sim.log | head -40; \
	[ $$(grep -c '^write_enable: PASS \(bloom\|bank\) ' $(UNITS)/write_enable/sim.log) = 2 ] || status=1; \
	if [ $$status = 0 ]; then echo "check-units-writes: PASS (seed $(WRITES_SEED), log $(UNITS)/write_enable/sim.log)"; \
	else echo "check-units-writes: FAIL (log $(UNITS)/write_enable/sim.log)"; fi; exit $$status

# The copy must differ from the source in exactly one line, and the mutant counts as caught
# only when the simulator exits non-zero and the bench itself reports the bloom group failing.
check-units-writes-mutant: $(WRITES_BENCH) $(WRITES_COMMON) $(WRITES_SHARD) $(WRITES_CASES)
	$(unit_need_simulate)
	@work=$(UNITS)/write_enable_mutant; copy=$$work/$(notdir $(WRITES_MUTANT_FILE)); mkdir -p $$work; \
	sed "/lli_bloom_regfile  *$(WRITES_MUTANT_INSTANCE)\b/,/);/ s/\(\.write_enable  *\)([^)]*)/\1(1'b1)/" \
	  $(WRITES_MUTANT_FILE) > $$copy; \
	changed=$$(diff $(WRITES_MUTANT_FILE) $$copy | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "check-units-writes-mutant: FAIL: sed changed $$changed lines of $(WRITES_MUTANT_FILE), not 1"; exit 1; fi; \
	diff $(WRITES_MUTANT_FILE) $$copy | grep '^>'; \
	shard=$$(for file in $(WRITES_SHARD); do \
	  if [ $$file = $(WRITES_MUTANT_FILE) ]; then echo $$copy; else echo $$file; fi; done); \
	$(call writes_run,$$work,$$shard); result=$$?; \
	grep -h '^write_enable: \(PASS\|FAIL\)' $$work/sim.log; \
	if [ $$result != 0 ] && grep -q '^write_enable: FAIL bloom: ' $$work/sim.log; then \
	  echo "check-units-writes-mutant: PASS ($(WRITES_MUTANT_INSTANCE) .write_enable(1'b1) caught, exit $$result, log $$work/sim.log)"; \
	else \
	  echo "check-units-writes-mutant: FAIL ($(WRITES_MUTANT_INSTANCE) .write_enable(1'b1) survived, exit $$result, log $$work/sim.log)"; \
	  exit 1; fi

# Carried victims updated in place, at the ports of lli_top
VICTIM_BENCH := tests/units/victim_merge_tb.sv
VICTIM_SEED ?= 1
VICTIM_SOURCES := $(sort $(wildcard rtl/common/lli_*.v)) $(sort $(wildcard rtl/shard/lli_shard*.v)) \
  $(sort $(wildcard rtl/top/lli_top*.v))
VICTIM_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeram_256x128.v
VICTIM_CASES := tests/cases/victim_merge.hex
VICTIM_INPUTS := $(VICTIM_BENCH) $(VICTIM_SOURCES) $(VICTIM_MODELS) $(VICTIM_CASES) rtl/lli_h3_matrix.vh
VICTIM_MUTANT_FILE := rtl/shard/lli_shard_window.v

# One run of the bench: $(call victim_run,WORK,RTL FILES) writes WORK/files.f and WORK/sim.log
define victim_run
mkdir -p $(1) && icg=$(unit_icg_model) && [ -n "$$icg" ] \
  || { echo "victim_merge: FAIL: no ICGx1_ASAP7_75t_R in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
{ echo +incdir+rtl; echo $$icg; for file in $(2) $(VICTIM_MODELS); do echo $$file; done; \
  echo $(VICTIM_BENCH); } > $(1)/files.f; \
$(call simulate,$(1)/files.f,victim_merge_tb) --seed $(VICTIM_SEED) > $(1)/sim.log 2>&1
endef

.PHONY: check-units-victim check-units-victim-mutant
check-units-victim: $(VICTIM_INPUTS)
	$(unit_need_simulate)
	@status=0; $(call victim_run,$(UNITS)/victim_merge,$(VICTIM_SOURCES)) || status=1; \
	grep -h -i '^victim_merge:\|error' $(UNITS)/victim_merge/sim.log | head -40; \
	grep -q '^victim_merge: PASS ' $(UNITS)/victim_merge/sim.log || status=1; \
	if [ $$status = 0 ]; then echo "check-units-victim: PASS (seed $(VICTIM_SEED), log $(UNITS)/victim_merge/sim.log)"; \
	else echo "check-units-victim: FAIL (log $(UNITS)/victim_merge/sim.log)"; fi; exit $$status

# The mutant inverts the reset condition of victim_guard, the register that holds a merged
# victim's bank write for two cycles. The copy must differ from the source in exactly that
# line, and the mutant counts as caught only when the simulator exits non-zero and the bench
# itself prints its FAIL verdict.
check-units-victim-mutant: $(VICTIM_INPUTS)
	$(unit_need_simulate)
	@work=$(UNITS)/victim_merge_mutant; copy=$$work/$(notdir $(VICTIM_MUTANT_FILE)); mkdir -p $$work; \
	sed '/An update in place delays the victim/,/victim_guard <= 2.d0;/ s/if (!rst_n) begin/if (!(!rst_n)) begin/' \
	  $(VICTIM_MUTANT_FILE) > $$copy; \
	changed=$$(diff $(VICTIM_MUTANT_FILE) $$copy | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "check-units-victim-mutant: FAIL: sed changed $$changed lines of $(VICTIM_MUTANT_FILE), not 1"; exit 1; fi; \
	diff $(VICTIM_MUTANT_FILE) $$copy | grep '^>'; \
	rtl=$$(for file in $(VICTIM_SOURCES); do \
	  if [ $$file = $(VICTIM_MUTANT_FILE) ]; then echo $$copy; else echo $$file; fi; done); \
	$(call victim_run,$$work,$$rtl); result=$$?; \
	grep -h '^victim_merge: ' $$work/sim.log | grep -v ': error: '; \
	if [ $$result != 0 ] && grep -q '^victim_merge: FAIL: ' $$work/sim.log; then \
	  echo "check-units-victim-mutant: PASS (victim_guard reset inverted caught, exit $$result, log $$work/sim.log)"; \
	else \
	  echo "check-units-victim-mutant: FAIL (victim_guard reset inverted survived, exit $$result, log $$work/sim.log)"; \
	  exit 1; fi

endif

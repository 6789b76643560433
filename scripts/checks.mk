# ----------------------------------------------------------------------------
# checks.mk
# The block's own sign-off checks, included by the Makefile
# ----------------------------------------------------------------------------

CHECK_BUILD   := $(BUILD)/checks
CHECK_THREADS := 4

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------

SKEW_LIMIT_PS         := 60
SLVT_LIMIT_PCT        := 25
GATED_MIN_PCT         := 95
START_UTILIZATION_PCT := 62
IDLE_POWER_MAX_PCT    := 15
QUARTER_POWER_MAX_PCT := 40
IR_LIMIT_PCT          := 3.0
IR_LOAD_FACTOR        := 1.25
MACRO_COUNT           := 19
SCAN_CHAIN_COUNT      := 16

# Core clock period of the benches on the final netlist: the 1.5 GHz grade's,
# which the constraints apply too.
CORE_PERIOD_NS        := 0.6667

# SRAM power when accessed in every cycle and when disabled, in mW. The
# requirement's figures (2.0, 1.2 and 0.5 mW) hold at 1.35 GHz, so the
# accessed ones are scaled by 1.5 / 1.35 for the grade, and every result
# built on them is an estimate.
SRAM_ACCESSED_MW      := fakeram7_256x256=2.22 fakeram_256x128=1.33 fakeram7_256x32=0.56
SRAM_DISABLED_MW      := 0.05

# The outline was sized from the trial netlist, so later netlists may drift
# from the start a little before the check calls it a new outline.
START_TOLERANCE_PCT   := 1.0

# A power figure counts only when the dump reached most pins, as sign-off's
# own power check asks.
MIN_ANNOTATED_PCT     := 95

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The final layout and netlists are those that both sign-off configurations
# judge for this number of lanes, unless given on the command line.
signoff_file = $(shell python3 scripts/signoff_file.py signoff/$(TOP)_common.toml $(1) lanes=$(NUM_LANES))

ifndef FINAL_DEF
FINAL_DEF := $(call signoff_file,def)
endif
ifndef SYNTH_NETLIST
SYNTH_NETLIST := $(call signoff_file,synth)
endif
FINAL_NETLIST ?= $(basename $(FINAL_DEF)).v

# The flow writes one SPEF a corner beside the final DEF.
final_spef     = $(basename $(FINAL_DEF))_$(1).spef
BUMP_FILE     ?= flow/power_sources.toml

# The placed layout has no extraction; PARASITICS=placement lets the timing
# and power checks run on the placement estimate, and says so in each figure.
PARASITICS    ?= extracted

# Power and drop are taken at the typical corner and its supply.
LIBERTY_TT     = $(call liberty,TT)
POWER_CORNER  := TT
SUPPLY_V_TT   := 0.70

# Each bump feeds the top straps at the floorplan's points, each a square of
# the top strap's width.
BUMP_SOURCE_UM := 1.6

SRAM_MODELS   := $(wildcard tb/sram_models/*.v)
BENCH         := tb/tfoe_tb.sv

CHECK_TARGETS := check-skew check-slvt check-gating check-idle-macros check-utilization \
                 check-power check-ir check-scan check-bist check-four-state

.PHONY: own-checks $(CHECK_TARGETS) check-faults power ir

$(CHECK_TARGETS) check-faults power ir: THREADS = $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# judge NAME LOG STATUS: shows what LOG says and exits 1 on a miss, and 2
# when a check could not run, gave no verdict or ended badly without one
judge = grep -E '^(NOTE|FIGURE|CHECK) ' $(2); \
    if grep -q '^CHECK .* ERROR ' $(2); then exit 2; fi; \
    if grep -q '^CHECK .* FAIL ' $(2); then exit 1; fi; \
    if [ $(3) -ne 0 ] || ! grep -qE '^CHECK .* (PASS|NA) ' $(2); then \
        echo "CHECK $(1) ERROR no verdict in $(2), exit status $(3)"; exit 2; fi

need_file = test -f $(1) || { echo "CHECK $(2) ERROR $(1) does not exist"; exit 2; }

# check_env CORNER: the layout and its parasitics at one corner. Without a
# SPEF beside the final DEF, the checks extract the routed layout themselves.
check_env = CHECK_DEF=$(FINAL_DEF) \
            CHECK_ESTIMATE=$(if $(filter placement,$(PARASITICS)),placement) \
            CHECK_SPEF=$(if $(filter placement,$(PARASITICS)),,$(wildcard $(call final_spef,$(1))))

# Every check runs even after a miss; the last line names the checks that
# missed and those that could not run.
own-checks:
	@mkdir -p $(CHECK_BUILD); missed=""; unrun=""; \
	for target in $(CHECK_TARGETS); do \
	    echo "==== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $(CHECK_BUILD)/$$target.out 2>&1; status=$$?; \
	    grep -vE '^make(\[[0-9]+\])?: \*\*\*' $(CHECK_BUILD)/$$target.out; \
	    if grep -q '^CHECK .* ERROR ' $(CHECK_BUILD)/$$target.out || ! grep -q '^CHECK ' $(CHECK_BUILD)/$$target.out; then \
	        unrun="$$unrun $$target"; \
	    elif grep -q '^CHECK .* FAIL ' $(CHECK_BUILD)/$$target.out || [ $$status -ne 0 ]; then \
	        missed="$$missed $$target"; \
	    fi; \
	done; \
	echo "own-checks: missed:$${missed:- none}; could not run:$${unrun:- none}"; \
	[ -z "$$unrun" ] || exit 2; [ -z "$$missed" ] || exit 1

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# Skew is judged on clk_core in the functional mode; the clock-path slew in
# each mode whose constraints set a limit for it.
check-skew:
	@mkdir -p $(CHECK_BUILD)/skew
	@worst=0; \
	for corner in SS FF TT; do \
	    for mode in func shift; do \
	        log=$(CHECK_BUILD)/skew/$${mode}_$$corner.log; \
	        case $$corner in \
	            SS) liberty="$(LIBERTY_SS)"; spef="$(call check_env,SS)";; \
	            FF) liberty="$(LIBERTY_FF)"; spef="$(call check_env,FF)";; \
	            TT) liberty="$(LIBERTY_TT)"; spef="$(call check_env,TT)";; \
	        esac; \
	        env $$spef CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/tfoe_$$mode.sdc \
	        CHECK_LIBERTY="$$liberty" CHECK_SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	            $(call layout_command,scripts/clock_skew.tcl,$$log); \
	        status=$$?; ( $(call judge,clock_skew,$$log,$$status) ); status=$$?; \
	        [ $$status -gt $$worst ] && worst=$$status; \
	    done; \
	done; \
	exit $$worst

check-slvt:
	@mkdir -p $(CHECK_BUILD)
	@$(call check_env,TT) CHECK_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    $(call layout_command,scripts/slvt_share.tcl,$(CHECK_BUILD)/slvt.log); \
	    status=$$?; $(call judge,slvt_share,$(CHECK_BUILD)/slvt.log,$$status)

check-gating:
	@mkdir -p $(CHECK_BUILD)
	@$(call check_env,TT) CHECK_LIBERTY="$(LIBERTY_TT)" CHECK_GATED_MIN_PCT=$(GATED_MIN_PCT) \
	    $(call layout_command,scripts/clock_gating.tcl,$(CHECK_BUILD)/gating.log); \
	    status=$$?; $(call judge,clock_gating,$(CHECK_BUILD)/gating.log,$$status)

check-utilization:
	@mkdir -p $(CHECK_BUILD)
	@$(call check_env,TT) CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) CHECK_START_PCT=$(START_UTILIZATION_PCT) \
	    CHECK_START_TOLERANCE_PCT=$(START_TOLERANCE_PCT) \
	    $(call layout_command,scripts/utilization.tcl,$(CHECK_BUILD)/utilization.log); \
	    status=$$?; $(call judge,utilization,$(CHECK_BUILD)/utilization.log,$$status)

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v

# The kit models the RVT cells only. The other flavours have the same logic,
# so every model file is copied under each flavour's suffix.
$(CHECK_BUILD)/cells/models.f: $(CELL_MODELS)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@for flavour in R L SL; do \
	    for model in $(CELL_MODELS); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(dir $@)$${flavour}_$$(basename $$model); \
	    done; \
	done
	@ls $(dir $@)*.v > $@

# A file list is rewritten only when it changes, so that the runs that read
# it are not repeated for nothing.
$(CHECK_BUILD)/gate.f: $(CHECK_BUILD)/cells/models.f $(SRAM_MODELS) FORCE
	@$(call need_file,$(FINAL_NETLIST),gate_netlist)
	@{ cat $<; ls $(SRAM_MODELS); echo $(FINAL_NETLIST); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CHECK_BUILD)/rtl.f: $(CHECK_BUILD)/cells/models.f $(SRAM_MODELS) $(RTL_FILES) FORCE
	@{ grep -E '/R_asap7sc7p5t_(SEQ|AO|INVBUF|SIMPLE)' $<; ls $(SRAM_MODELS); echo $(RTL_FILES); } | tr ' ' '\n' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

# Each workload runs once with the SRAM pins dumped, which gives the bench's
# verdict, its window and the macro activity, and once more with every net
# of the netlist dumped over that window alone, for power.
window_idle     := idle
window_quarter  := quarter
window_workload := load

# The probes name the macros as the netlist does; the RTL reaches the same
# names through its hierarchy.
$(CHECK_BUILD)/gate/macro_probes.sv: $(wildcard $(FINAL_NETLIST))
	@mkdir -p $(dir $@)
	@$(call need_file,$(FINAL_NETLIST),macro_probes)
	@python3 scripts/macro_probes.py $(FINAL_NETLIST) $@ --macros $(MACRO_COUNT)

$(CHECK_BUILD)/rtl/macro_probes.sv: $(wildcard $(SYNTH_NETLIST))
	@mkdir -p $(dir $@)
	@$(call need_file,$(SYNTH_NETLIST),macro_probes)
	@python3 scripts/macro_probes.py $(SYNTH_NETLIST) $@ --macros $(MACRO_COUNT) --rtl

$(CHECK_BUILD)/gate/%.log: $(CHECK_BUILD)/gate.f $(CHECK_BUILD)/gate/macro_probes.sv $(BENCH) $(wildcard $(FINAL_NETLIST))
	@$(call run_simulation,tfoe_tb macro_probes,$<,$@,$(CHECK_BUILD)/gate/macro_probes.sv $(BENCH) \
	    +test=$* +period_ns=$(CORE_PERIOD_NS) +probe_vcd=$(CHECK_BUILD)/gate/$*_macros.vcd); \
	    status=$$?; grep -q '^BENCH PASS' $@ && [ $$status -eq 0 ] || \
	    { echo "CHECK bench_$* ERROR the bench fails on the netlist, see $@"; mv $@ $@.failed; exit 2; }

$(CHECK_BUILD)/rtl/%.log: $(CHECK_BUILD)/rtl.f $(CHECK_BUILD)/rtl/macro_probes.sv $(BENCH)
	@$(call run_simulation,tfoe_tb macro_probes,$<,$@,$(CHECK_BUILD)/rtl/macro_probes.sv $(BENCH) \
	    +test=$* +period_ns=$(CORE_PERIOD_NS) +probe_vcd=$(CHECK_BUILD)/rtl/$*_macros.vcd); \
	    status=$$?; grep -q '^BENCH PASS' $@ && [ $$status -eq 0 ] || \
	    { echo "CHECK bench_$* ERROR the bench fails on the RTL, see $@"; mv $@ $@.failed; exit 2; }

$(CHECK_BUILD)/gate/%.vcd: $(CHECK_BUILD)/gate/%.log
	@from=$$(sed -n 's/^FIGURE $(window_$*)_start_ns //p' $<); to=$$(sed -n 's/^FIGURE $(window_$*)_end_ns //p' $<); \
	    [ -n "$$from" ] && [ -n "$$to" ] || { echo "CHECK power_$* ERROR no $(window_$*) window in $<"; exit 2; }; \
	    $(call run_simulation,tfoe_tb activity_window,$(CHECK_BUILD)/gate.f,$(basename $@)_window.log, \
	        tests/gate/activity_window.sv $(BENCH) +test=$* +period_ns=$(CORE_PERIOD_NS) \
	        +activity_from_ns=$$from +activity_to_ns=$$to +activity_vcd=$@.partial); \
	    grep -q '^ACTIVITY WINDOW' $(basename $@)_window.log || \
	        { echo "CHECK power_$* ERROR the window dump did not end, see $(basename $@)_window.log"; exit 2; }; \
	    mv $@.partial $@

.PRECIOUS: $(CHECK_BUILD)/gate/%.log $(CHECK_BUILD)/rtl/%.log $(CHECK_BUILD)/gate/%.vcd

# ----------------------------------------------------------------------------
# Idle macros
# ----------------------------------------------------------------------------

# The final netlist's idle run is judged when there is a final netlist, and
# the RTL's otherwise; the verdict names which.
ifneq ($(wildcard $(FINAL_NETLIST)),)
IDLE_SOURCE := gate
IDLE_SOURCE_NAME := final netlist
else
IDLE_SOURCE := rtl
IDLE_SOURCE_NAME := RTL (no final netlist yet)
endif

check-idle-macros: $(CHECK_BUILD)/$(IDLE_SOURCE)/idle.log
	@python3 scripts/idle_macros.py $(CHECK_BUILD)/$(IDLE_SOURCE)/idle_macros.vcd $< \
	    --macros $(MACRO_COUNT) --source "$(IDLE_SOURCE_NAME)" > $(CHECK_BUILD)/idle_macros.log; \
	    status=$$?; $(call judge,idle_macros,$(CHECK_BUILD)/idle_macros.log,$$status)

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

power_env = $(call check_env,$(POWER_CORNER)) CHECK_LIBERTY="$(LIBERTY_TT)" CHECK_SDC=constraints/tfoe_func.sdc \
            CHECK_VCD_SCOPE=tfoe_tb/dut CHECK_MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT)

$(CHECK_BUILD)/power/%.log: $(CHECK_BUILD)/gate/%.vcd
	@mkdir -p $(dir $@)
	@$(power_env) CHECK_WORKLOAD=$* CHECK_VCD=$< CHECK_REPORT=$(basename $@).json \
	    $(call layout_command,scripts/power.tcl,$@.partial); \
	    status=$$?; ( $(call judge,power_$*,$@.partial,$$status) ) > /dev/null || \
	    { grep '^CHECK' $@.partial; exit 2; }; mv $@.partial $@

POWER_LOGS   := $(foreach workload,idle quarter workload,$(CHECK_BUILD)/power/$(workload).log)
POWER_REPORT  = $(CHECK_BUILD)/power_report.txt

power_summary = rm -f $(POWER_REPORT); python3 scripts/power_summary.py $(POWER_LOGS) --idle-max-pct $(IDLE_POWER_MAX_PCT) \
    --quarter-max-pct $(QUARTER_POWER_MAX_PCT) --sram-accessed-mw $(SRAM_ACCESSED_MW) \
    --sram-disabled-mw $(SRAM_DISABLED_MW) --macros $(MACRO_COUNT) --report $(POWER_REPORT) > $(CHECK_BUILD)/power.log

check-power: $(POWER_LOGS)
	@$(power_summary); status=$$?; $(call judge,power,$(CHECK_BUILD)/power.log,$$status)

# The same, with the split by group and load printed
power: $(POWER_LOGS)
	@$(power_summary); status=$$?; test -f $(POWER_REPORT) && cat $(POWER_REPORT); \
	    $(call judge,power,$(CHECK_BUILD)/power.log,$$status)

IR_WORST_POINTS := 10

# The drop per rail, its worst points and the map
ir: check-ir

check-ir: $(CHECK_BUILD)/gate/workload.vcd
	@mkdir -p $(CHECK_BUILD)/ir
	@$(call need_file,$(BUMP_FILE),ir_drop)
	@$(power_env) CHECK_VCD=$< CHECK_BUMP_FILE=$(BUMP_FILE) CHECK_SUPPLY_V=$(SUPPLY_V_$(POWER_CORNER)) \
	    CHECK_SOURCE_SIZE_UM=$(BUMP_SOURCE_UM) CHECK_LOAD_FACTOR=$(IR_LOAD_FACTOR) CHECK_IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	    CHECK_IR_DIR=$(CHECK_BUILD)/ir CHECK_IR_WORST_POINTS=$(IR_WORST_POINTS) CHECK_SRAM_ACCESSED_MW="$(SRAM_ACCESSED_MW)" \
	    CHECK_SRAM_DISABLED_MW=$(SRAM_DISABLED_MW) \
	    $(call layout_command,scripts/ir_map.tcl,$(CHECK_BUILD)/ir.log); \
	    status=$$?; if [ $$status -le 1 ]; then python3 scripts/ir_picture.py $(CHECK_BUILD)/ir \
	        $(CHECK_BUILD)/ir_map.png --supply $(SUPPLY_V_$(POWER_CORNER)) --limit-pct $(IR_LIMIT_PCT) \
	        >> $(CHECK_BUILD)/ir.log || status=2; fi; \
	    $(call judge,ir_drop,$(CHECK_BUILD)/ir.log,$$status)

# ----------------------------------------------------------------------------
# Gate-level benches
# ----------------------------------------------------------------------------

# The scan and BIST benches run the final netlist with the layout's delays
# at the slow and the fast corner.
TIMED_CORNERS     := SS FF
CHECK_SIM_JOBS    := 4
TIMED_SIM_THREADS := 2

# A synchronizer's first stage samples a signal of the other clock and may
# miss its setup or hold window, which in silicon only delays the signal by
# one cycle. Its timing checks are taken out of the simulation's delays, so
# that such a miss does not make the stage unknown. Both stages of a reset
# synchronizer are asserted asynchronously and are treated alike.
SYNCHRONIZER_STAGES := '_sync\.stage\[0\]' '_sync\.sync_stage\['

# The final layout by name, size and date. The file is rewritten only when
# one of these changes, so that the delays and chains follow the layout that
# the command line names.
LAYOUT_KEY := $(CHECK_BUILD)/layout.key

$(LAYOUT_KEY): FORCE
	@mkdir -p $(dir $@)
	@$(call need_file,$(FINAL_DEF),layout_key)
	@stat -c '%n %s %Y' $(FINAL_DEF) $(FINAL_NETLIST) $(wildcard $(basename $(FINAL_DEF))_*.spef) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The timer writes the delays of the final DEF and the corner's SPEF under
# one mode's constraints (func_SS, shift_FF, say). The mode matters, because
# an arc that the mode's constant inputs disable is written with no delay.
sdf_mode   = $(word 1,$(subst _, ,$(1)))
sdf_corner = $(word 2,$(subst _, ,$(1)))

$(CHECK_BUILD)/sdf/%.sdf: $(LAYOUT_KEY) scripts/write_sdf.tcl scripts/sdf_drop_checks.py
	@mkdir -p $(dir $@)
	@$(call check_env,$(call sdf_corner,$*)) CHECK_MODE=$(call sdf_mode,$*) CHECK_CORNER=$(call sdf_corner,$*) \
	    CHECK_LIBERTY="$(LIBERTY_$(call sdf_corner,$*))" CHECK_SDC=constraints/$(TOP)_$(call sdf_mode,$*).sdc \
	    CHECK_SDF=$@.timer $(call layout_command,scripts/write_sdf.tcl,$(basename $@).log); \
	    status=$$?; ( $(call judge,sdf_$*,$(basename $@).log,$$status) ) || exit 2
	@python3 scripts/sdf_drop_checks.py $@.timer $@.partial --instances $(SYNCHRONIZER_STAGES) \
	    >> $(basename $@).log; status=$$?; rm -f $@.timer; \
	    ( $(call judge,sdf_checks,$(basename $@).log,$$status) ) > /dev/null || \
	    { grep '^CHECK sdf_checks' $(basename $@).log; exit 2; }
	@mv $@.partial $@

# timed_run NAME TOP LOG PLUSARGS MODE CORNER: one bench on the final netlist
# with the delays of the mode and corner; the log is kept only when the bench
# gave a verdict
timed_sdf = $(CHECK_BUILD)/sdf/$(1)_$(2).sdf
timed_run = $(call run_timed_simulation,$(2),$(CHECK_BUILD)/gate.f,$(3).partial,$(4) +expect_delays,$(call timed_sdf,$(5),$(6)),$(2).dut,$(6)); \
    echo $$? > $(3).status; \
    if ! grep -qE '^CHECK $(1) (PASS|FAIL) ' $(3).partial; then \
        echo "CHECK $(1) ERROR no verdict in $(3).partial"; rm -f $(3); exit 2; fi; \
    if ! test -f $(call timing_violation_file,$(3).partial); then \
        echo "CHECK $(1) ERROR no list of timing-check violations beside $(3).partial"; rm -f $(3); exit 2; fi; \
    violations=$(call timing_violations,$(3).partial); echo "FIGURE timing_violations $$violations" >> $(3).partial; \
    if [ $$violations -ne 0 ]; then \
        echo "CHECK $(1) FAIL $$violations timing-check violations in $(call timing_violation_file,$(3).partial)" >> $(3).partial; fi; \
    mv $(3).partial $(3)

# judge_runs NAME LOGS MAKE_LOG: the verdict of every timed run; a run that
# left no log could not run
judge_runs = worst=0; \
    for log in $(2); do \
        echo "NOTE $$log"; \
        if [ -f $$log ]; then \
            ( $(call judge,$(1),$$log,$$(cat $$log.status)) ); status=$$?; \
        else \
            grep -h '^CHECK ' $$log.partial 2>/dev/null; \
            echo "CHECK $(1) ERROR $$log was not written, see $(3)"; status=2; \
        fi; \
        [ $$status -gt $$worst ] && worst=$$status; \
    done; \
    exit $$worst

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_LOGS := $(foreach corner,$(TIMED_CORNERS),$(CHECK_BUILD)/scan/shift_$(corner).log)

$(CHECK_BUILD)/scan/chains.args: $(LAYOUT_KEY) scripts/scan_chains.tcl
	@mkdir -p $(dir $@)
	@$(call check_env,TT) CHECK_SCAN_CHAINS=$(SCAN_CHAIN_COUNT) CHECK_PLUSARGS=$@ \
	    $(call layout_command,scripts/scan_chains.tcl,$(CHECK_BUILD)/scan/chains.log); \
	    status=$$?; ( $(call judge,scan_chains,$(CHECK_BUILD)/scan/chains.log,$$status) ) || { rm -f $@; exit 2; }

TIMED_INPUTS = $(CHECK_BUILD)/gate.f $(SRAM_MODELS) $(wildcard $(FINAL_NETLIST))

$(CHECK_BUILD)/scan/shift_%.log: $(CHECK_BUILD)/sdf/shift_%.sdf $(TIMED_INPUTS) $(CHECK_BUILD)/scan/chains.args \
        tests/gate/scan_shift_tb.sv
	@$(call timed_run,scan_shift,scan_shift_tb,$@,tests/gate/scan_shift_tb.sv $$(cat $(CHECK_BUILD)/scan/chains.args),shift,$*)

check-scan: $(CHECK_BUILD)/gate.f $(CHECK_BUILD)/scan/chains.args
	@grep -E '^(FIGURE|CHECK) ' $(CHECK_BUILD)/scan/chains.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(CHECK_SIM_JOBS) SIM_THREADS=$(TIMED_SIM_THREADS) \
	    $(SCAN_LOGS) \
	    > $(CHECK_BUILD)/scan/make.log 2>&1; \
	    $(call judge_runs,scan_shift,$(SCAN_LOGS),$(CHECK_BUILD)/scan/make.log)

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

# One run with every macro sound, and one with a stuck bit in one macro of
# each type, whose fail flag alone must then be set (+bist_fail).
BIST_RUNS := pass snapshot correlation phasor

bist_plusargs_pass        :=
bist_plusargs_snapshot    := '+sram_stuck=g_snapshot[9]' +sram_stuck_address=37 +sram_stuck_bit=140 \
                             +sram_stuck_value=1 +bist_fail=9
bist_plusargs_correlation := +sram_stuck=u_symbol_sram +sram_stuck_address=200 +sram_stuck_bit=100 \
                             +sram_stuck_value=0 +bist_fail=17
bist_plusargs_phasor      := +sram_stuck=u_table_sram +sram_stuck_address=255 +sram_stuck_bit=31 \
                             +sram_stuck_value=1 +bist_fail=18

BIST_LOGS := $(foreach corner,$(TIMED_CORNERS),$(foreach run,$(BIST_RUNS),$(CHECK_BUILD)/bist/$(run)_$(corner).log))

$(CHECK_BUILD)/bist/%_SS.log: $(CHECK_BUILD)/sdf/func_SS.sdf $(TIMED_INPUTS) tests/gate/bist_tb.sv
	@mkdir -p $(dir $@)
	@$(call timed_run,memory_bist,bist_tb,$@,tests/gate/bist_tb.sv +period_ns=$(CORE_PERIOD_NS) $(bist_plusargs_$*),func,SS)

$(CHECK_BUILD)/bist/%_FF.log: $(CHECK_BUILD)/sdf/func_FF.sdf $(TIMED_INPUTS) tests/gate/bist_tb.sv
	@mkdir -p $(dir $@)
	@$(call timed_run,memory_bist,bist_tb,$@,tests/gate/bist_tb.sv +period_ns=$(CORE_PERIOD_NS) $(bist_plusargs_$*),func,FF)

check-bist: $(CHECK_BUILD)/gate.f
	@mkdir -p $(CHECK_BUILD)/bist
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(CHECK_SIM_JOBS) SIM_THREADS=$(TIMED_SIM_THREADS) \
	    $(BIST_LOGS) \
	    > $(CHECK_BUILD)/bist/make.log 2>&1; \
	    $(call judge_runs,memory_bist,$(BIST_LOGS),$(CHECK_BUILD)/bist/make.log)

.PRECIOUS: $(CHECK_BUILD)/sdf/%.sdf

# The netlist is run when there is a final netlist, and the RTL otherwise.
ifneq ($(wildcard $(FINAL_NETLIST)),)
FOUR_STATE_FILES := $(CHECK_BUILD)/gate.f
else
FOUR_STATE_FILES := $(CHECK_BUILD)/rtl.f
endif

check-four-state: $(FOUR_STATE_FILES)
	@echo "NOTE four-state run on $(if $(filter %gate.f,$<),the final netlist,the RTL (no final netlist yet))"
	@$(call run_simulation,four_state_tb,$<,$(CHECK_BUILD)/four_state.log,tests/gate/four_state_tb.sv +period_ns=$(CORE_PERIOD_NS)); \
	    status=$$?; $(call judge,four_state,$(CHECK_BUILD)/four_state.log,$$status)

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# Each check is run once on a bad input from tests/faults and must then
# report a miss with exit status 1. Passing there, or not running, shows a
# fault of the check itself.
FAULT_TARGETS := fault-skew fault-slvt fault-gating fault-utilization fault-idle-macros fault-power \
                 fault-ir fault-scan fault-bist fault-four-state
FAULT_BUILD   := $(CHECK_BUILD)/faults

.PHONY: check-faults $(FAULT_TARGETS)

$(FAULT_TARGETS): THREADS = $(CHECK_THREADS)

# expect_miss NAME STATUS LOG
expect_miss = grep -E '^CHECK ' $(3); if [ $(2) -eq 1 ]; then echo "FAULT $(1) missed as it should"; \
    else echo "FAULT $(1) gave exit status $(2) where a miss was expected"; exit 1; fi

check-faults:
	@failed=""; \
	for target in $(FAULT_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-faults: no miss from:$$failed"; exit 1; fi; \
	echo "check-faults: every check missed on its bad input"

fault-skew:
	@mkdir -p $(FAULT_BUILD)
	@$(call check_env,SS) CHECK_FAULT=tests/faults/skew_late_sink.tcl CHECK_CORNER=SS CHECK_MODE=func \
	    CHECK_SDC=constraints/tfoe_func.sdc CHECK_LIBERTY="$(LIBERTY_SS)" CHECK_SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	    $(call layout_command,scripts/clock_skew.tcl,$(FAULT_BUILD)/skew.log); \
	    status=$$?; $(call expect_miss,clock_skew,$$status,$(FAULT_BUILD)/skew.log)

fault-slvt:
	@mkdir -p $(FAULT_BUILD)
	@$(call check_env,TT) CHECK_FAULT=tests/faults/slvt_swap.tcl CHECK_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    $(call layout_command,scripts/slvt_share.tcl,$(FAULT_BUILD)/slvt.log); \
	    status=$$?; $(call expect_miss,slvt_share,$$status,$(FAULT_BUILD)/slvt.log)

fault-gating:
	@mkdir -p $(FAULT_BUILD)
	@$(call check_env,TT) CHECK_FAULT=tests/faults/gating_bypass.tcl CHECK_LIBERTY="$(LIBERTY_TT)" \
	    CHECK_GATED_MIN_PCT=$(GATED_MIN_PCT) \
	    $(call layout_command,scripts/clock_gating.tcl,$(FAULT_BUILD)/gating.log); \
	    status=$$?; $(call expect_miss,clock_gating,$$status,$(FAULT_BUILD)/gating.log)

# The netlist given twice stands for one that has outgrown the outline.
fault-utilization:
	@mkdir -p $(FAULT_BUILD)
	@cat $(SYNTH_NETLIST) $(SYNTH_NETLIST) > $(FAULT_BUILD)/doubled.v
	@$(call check_env,TT) CHECK_SYNTH_NETLIST=$(FAULT_BUILD)/doubled.v CHECK_START_PCT=$(START_UTILIZATION_PCT) \
	    CHECK_START_TOLERANCE_PCT=$(START_TOLERANCE_PCT) \
	    $(call layout_command,scripts/utilization.tcl,$(FAULT_BUILD)/utilization.log); \
	    status=$$?; $(call expect_miss,utilization,$$status,$(FAULT_BUILD)/utilization.log)

# The forced enable names the RTL hierarchy, so this fault runs on the RTL.
fault-idle-macros: $(CHECK_BUILD)/rtl.f $(CHECK_BUILD)/rtl/macro_probes.sv
	@mkdir -p $(FAULT_BUILD)
	@$(call run_simulation,tfoe_tb macro_probes idle_macro_enabled,$<,$(FAULT_BUILD)/idle.log, \
	    $(CHECK_BUILD)/rtl/macro_probes.sv tests/faults/idle_macro_enabled.sv $(BENCH) \
	    +test=idle +probe_vcd=$(FAULT_BUILD)/idle_macros.vcd); \
	    python3 scripts/idle_macros.py $(FAULT_BUILD)/idle_macros.vcd $(FAULT_BUILD)/idle.log \
	        --macros $(MACRO_COUNT) --source "RTL with a forced enable" > $(FAULT_BUILD)/idle_macros.log; \
	    status=$$?; $(call expect_miss,idle_macros,$$status,$(FAULT_BUILD)/idle_macros.log)

fault-power:
	@mkdir -p $(FAULT_BUILD)
	@python3 scripts/power_summary.py tests/faults/power/idle.log tests/faults/power/quarter.log \
	    tests/faults/power/workload.log --idle-max-pct $(IDLE_POWER_MAX_PCT) \
	    --quarter-max-pct $(QUARTER_POWER_MAX_PCT) --sram-accessed-mw $(SRAM_ACCESSED_MW) \
	    --sram-disabled-mw $(SRAM_DISABLED_MW) --macros $(MACRO_COUNT) > $(FAULT_BUILD)/power.log; \
	    status=$$?; $(call expect_miss,power,$$status,$(FAULT_BUILD)/power.log)

# A single bump for each rail stands for a grid fed from too few points.
fault-ir: $(CHECK_BUILD)/gate/workload.vcd
	@mkdir -p $(FAULT_BUILD)/ir
	@$(call need_file,$(BUMP_FILE),ir_drop)
	@awk '/^sources\./ { print; first = 1; next } /^\]/ { print; next } \
	    /^ *\[/ { if (first) print; first = 0; next } { print }' $(BUMP_FILE) > $(FAULT_BUILD)/one_bump.toml
	@$(power_env) CHECK_VCD=$< CHECK_BUMP_FILE=$(FAULT_BUILD)/one_bump.toml CHECK_SUPPLY_V=$(SUPPLY_V_$(POWER_CORNER)) \
	    CHECK_SOURCE_SIZE_UM=$(BUMP_SOURCE_UM) CHECK_LOAD_FACTOR=$(IR_LOAD_FACTOR) CHECK_IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	    CHECK_IR_DIR=$(FAULT_BUILD)/ir CHECK_IR_WORST_POINTS=$(IR_WORST_POINTS) CHECK_SRAM_ACCESSED_MW="$(SRAM_ACCESSED_MW)" \
	    CHECK_SRAM_DISABLED_MW=$(SRAM_DISABLED_MW) \
	    $(call layout_command,scripts/ir_map.tcl,$(FAULT_BUILD)/ir.log); \
	    status=$$?; $(call expect_miss,ir_drop,$$status,$(FAULT_BUILD)/ir.log)

# Chain 3 announced one flop longer than it is, as if a flop were lost. A
# timed run at SS with a shift clock far too fast for the chains must miss
# on its timing checks.
FAULT_SHIFT_PERIOD_NS := 0.1

fault-scan: $(CHECK_BUILD)/gate.f $(CHECK_BUILD)/scan/chains.args
	@mkdir -p $(FAULT_BUILD)
	@awk -F= '/^\+chain_length_3=/ { print $$1 "=" $$2 + 1; next } { print }' \
	    $(CHECK_BUILD)/scan/chains.args > $(FAULT_BUILD)/chains.args
	@$(call run_simulation,scan_shift_tb,$<,$(FAULT_BUILD)/scan.log, \
	    tests/gate/scan_shift_tb.sv $$(cat $(FAULT_BUILD)/chains.args)); \
	    status=$$?; grep -q '^CHECK scan_shift FAIL' $(FAULT_BUILD)/scan.log && status=1; \
	    $(call expect_miss,scan_shift,$$status,$(FAULT_BUILD)/scan.log)
	@$(call run_simulation,scan_shift_tb,$<,$(FAULT_BUILD)/scan_untimed.log, \
	    tests/gate/scan_shift_tb.sv $$(cat $(CHECK_BUILD)/scan/chains.args) +expect_delays); \
	    grep -E '^CHECK ' $(FAULT_BUILD)/scan_untimed.log; \
	    if grep -q '^CHECK scan_shift ERROR .* not timed' $(FAULT_BUILD)/scan_untimed.log; then \
	        echo "FAULT scan_shift refused a run without delays as it should"; \
	    else echo "FAULT scan_shift took a run without delays"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call timed_sdf,shift,SS) > $(FAULT_BUILD)/scan_fast_make.log 2>&1
	@$(call timed_run,scan_shift,scan_shift_tb,$(FAULT_BUILD)/scan_fast.log, \
	    tests/gate/scan_shift_tb.sv $$(cat $(CHECK_BUILD)/scan/chains.args) +period_ns=$(FAULT_SHIFT_PERIOD_NS),shift,SS); \
	    ( $(call judge,scan_shift,$(FAULT_BUILD)/scan_fast.log,$$(cat $(FAULT_BUILD)/scan_fast.log.status)) ) > /dev/null; \
	    status=$$?; $(call expect_miss,scan_shift,$$status,$(FAULT_BUILD)/scan_fast.log)

fault-bist: $(CHECK_BUILD)/gate.f
	@mkdir -p $(FAULT_BUILD)
	@$(call run_simulation,bist_tb bist_stuck_output,$<,$(FAULT_BUILD)/bist.log, \
	    tests/gate/bist_tb.sv tests/faults/bist_stuck_output.sv); \
	    status=$$?; grep -q '^CHECK memory_bist FAIL' $(FAULT_BUILD)/bist.log && status=1; \
	    $(call expect_miss,memory_bist,$$status,$(FAULT_BUILD)/bist.log)
	@$(call run_simulation,bist_tb,$<,$(FAULT_BUILD)/bist_other_flag.log, \
	    tests/gate/bist_tb.sv $(filter-out +bist_fail=%,$(bist_plusargs_snapshot)) +bist_fail=8); \
	    status=$$?; grep -q '^CHECK memory_bist FAIL' $(FAULT_BUILD)/bist_other_flag.log && status=1; \
	    $(call expect_miss,memory_bist,$$status,$(FAULT_BUILD)/bist_other_flag.log)

fault-four-state: $(FOUR_STATE_FILES)
	@mkdir -p $(FAULT_BUILD)
	@$(call run_simulation,four_state_tb four_state_unknown_valid,$<,$(FAULT_BUILD)/four_state.log, \
	    tests/gate/four_state_tb.sv tests/faults/four_state_unknown_valid.sv); \
	    status=$$?; grep -q '^CHECK four_state FAIL' $(FAULT_BUILD)/four_state.log && status=1; \
	    $(call expect_miss,four_state,$$status,$(FAULT_BUILD)/four_state.log)

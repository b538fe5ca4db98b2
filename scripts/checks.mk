# The project's own checks of che, for what signoff doesn't measure

FLOW_HOME ?= /opt/orfs/flow
CHECK_RESULTS ?= build/flow/results/asap7/che/base
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_SYNTH_ODB ?= $(CHECK_RESULTS)/1_synth.odb
CHECK_STITCH_REPORT ?= $(subst /results/,/reports/,$(CHECK_RESULTS))/scan_chains.txt
CHECK_SDC ?= constraints/che_func.sdc
CHECK_DESIGN ?= design.json
CHECK_WORK ?= build/checks
CHECK_THREADS ?= 4
CHECK_CORNERS ?= SS FF TT

# Kit views
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
check_libs = $(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
	$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef) \
	$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_WIRE_RC = $(CHECK_PLATFORM)/setRC.tcl
CHECK_OPENROAD = openroad -no_splash -no_init -exit -threads $(CHECK_THREADS)

# Simulation models: the kit's cells, renamed for each threshold, and our SRAM models.
# Flop and latch outputs get 10 ps, so that a flop behind a deeper branch of the zero-delay
# clock tree still takes the old value of the flop before it.
CHECK_KIT_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
	$(CHECK_PLATFORM)/verilog/stdcell/empty.v
CHECK_CELL_MODELS = $(foreach flavor,R L SL,$(CHECK_WORK)/models/cells_$(flavor).v)
CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),tb/models/$(macro).sv)

$(CHECK_WORK)/models/cells_%.v: $(CHECK_KIT_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/\(\b\|_udp_def_\)altos_/\1altos_$*_/g' \
		-e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $(CHECK_KIT_MODELS) > $@

OWN_CHECKS = check-scan-shift check-slvt-share check-utilization check-clock-skew check-idle-power
.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

check-scan-shift: $(CHECK_CELL_MODELS)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) \
		--work $(CHECK_WORK)/scan_shift $(if $(wildcard $(CHECK_STITCH_REPORT)),--stitch-report $(CHECK_STITCH_REPORT))

check-slvt-share:
	python3 scripts/slvt_share.py --netlist $(CHECK_NETLIST)

check-utilization:
	CHECK_DB=$(CHECK_ODB) CHECK_SYNTH_DB=$(CHECK_SYNTH_ODB) $(CHECK_OPENROAD) scripts/utilization.tcl

# One session for each corner, since a session with several mixes their clock latencies
check-clock-skew:
	@mkdir -p $(CHECK_WORK)
	@failed=0; $(foreach corner,$(CHECK_CORNERS),CHECK_CORNER=$(corner) CHECK_LIBS="$(call check_libs,$(corner))" \
		CHECK_DB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_WIRE_RC=$(CHECK_WIRE_RC) \
		$(CHECK_OPENROAD) scripts/clock_skew.tcl > $(CHECK_WORK)/clock_skew_$(corner).log 2>&1 || failed=1; \
		grep -v '^\[' $(CHECK_WORK)/clock_skew_$(corner).log;) exit $$failed

# Idle and full-load windows of the workload on the netlist. `make power` adds SS and writes the
# hand-off report from the same activity, which it reuses while the netlist and bench are unchanged.
POWER_VIEWS ?= build/views/power
idle_power = CHECK_LIBS_TT="$(call check_libs,TT)" CHECK_LIBS_SS="$(call check_libs,SS)" CHECK_LEFS="$(CHECK_LEFS)" \
	CHECK_SDC=$(CHECK_SDC) python3 scripts/idle_power.py --design $(CHECK_DESIGN) --work $(CHECK_WORK)/idle_power \
	--netlist $(CHECK_NETLIST) \
	--spef $(CHECK_SPEF) --models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) --threads $(CHECK_THREADS)

.PHONY: power
check-idle-power: $(CHECK_CELL_MODELS)
	$(idle_power)

power: $(CHECK_CELL_MODELS)
	$(idle_power) --reuse --corners TT SS --report $(POWER_VIEWS)

# Each check on its bad case in tests/cases, where it must fail with its own FAIL line
CHECK_CASES = tests/cases
CHECK_SELFTEST = $(CHECK_WORK)/selftest
expect_fail = if ($(2)) > $(CHECK_SELFTEST)/$(1).log 2>&1; then echo "$(1): passed a bad case"; exit 1; \
	elif grep -q '^FAIL $(1)' $(CHECK_SELFTEST)/$(1).log; then grep '^FAIL' $(CHECK_SELFTEST)/$(1).log; \
	else echo "$(1): no FAIL line ($(CHECK_SELFTEST)/$(1).log)"; exit 1; fi

own-checks-selftest: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_SELFTEST)
	@$(call expect_fail,scan_shift,python3 scripts/scan_shift.py --netlist $(CHECK_CASES)/scan_shift/broken_enable.v \
		--models $(CHECK_CELL_MODELS) --work $(CHECK_SELFTEST)/scan_shift --chains 2)
	@$(call expect_fail,slvt_share,python3 scripts/slvt_share.py --netlist $(CHECK_CASES)/slvt_share/slvt_heavy.v)
	@echo "read_lef $(word 1,$(CHECK_LEFS)); read_lef $(word 2,$(CHECK_LEFS)); \
		read_def $(CHECK_CASES)/utilization/oversized_core.def; write_db $(CHECK_SELFTEST)/oversized_core.odb" \
		| openroad -no_splash -no_init -exit > $(CHECK_SELFTEST)/oversized_core.log 2>&1
	@$(call expect_fail,utilization,CHECK_DB=$(CHECK_SELFTEST)/oversized_core.odb \
		CHECK_SYNTH_DB=$(CHECK_SELFTEST)/oversized_core.odb $(CHECK_OPENROAD) scripts/utilization.tcl)
	@$(call expect_fail,clock_skew,CHECK_CORNER=SS CHECK_LIBS="$(call check_libs,SS)" CHECK_LEFS="$(CHECK_LEFS)" \
		CHECK_NETLIST=$(CHECK_CASES)/clock_skew/sram_clock_late.v \
		CHECK_SDC=$(CHECK_CASES)/clock_skew/sram_clock_late.sdc $(CHECK_OPENROAD) scripts/clock_skew.tcl)
	@$(call expect_fail,idle_power,CHECK_LIBS_TT="$(call check_libs,TT)" CHECK_LEFS="$(CHECK_LEFS)" \
		CHECK_SDC=$(CHECK_CASES)/idle_power/gate_left_open.sdc python3 scripts/idle_power.py \
		--work $(CHECK_SELFTEST)/idle_power --netlist $(CHECK_CASES)/idle_power/gate_left_open.v \
		--least-annotated-pct 0 --idle-saif $(CHECK_CASES)/idle_power/idle.saif --load-saif $(CHECK_CASES)/idle_power/load.saif)
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_PAIRS=$(CHECK_CASES)/vt_eco/threshold_variants.txt $(CHECK_OPENROAD) \
		scripts/vt_footprint.tcl > $(CHECK_SELFTEST)/vt_footprint_good.log 2>&1 \
		|| { echo "vt_footprint: refused a threshold swap ($(CHECK_SELFTEST)/vt_footprint_good.log)"; exit 1; }
	@$(call expect_fail,vt_footprint,CHECK_LEFS="$(CHECK_LEFS)" CHECK_PAIRS=$(CHECK_CASES)/vt_eco/drive_strength.txt \
		$(CHECK_OPENROAD) scripts/vt_footprint.tcl)
	@echo "own checks: every bad case failed"

# POWER BREAKDOWN
# Sign-off power runs broken down by group, unit, clock gate, clock tree, repeaters and SRAM
# reads. POWER_RUNS names the run folders and POWER_LABELS their columns. Every name below is
# recursive, so that the file can be included anywhere in the Makefile.
POWER = $(BUILD)/power
POWER_RUNS ?= $(BUILD)/signoff/pgd_slice_sg2 $(BUILD)/signoff/pgd_top_sg2
POWER_LABELS ?= $(notdir $(POWER_RUNS))
POWER_OUT ?= $(POWER)/report

.PHONY: power-report power-report-spoiled
power-report: scripts/power_report.py
	@mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_report.py $(POWER_RUNS) $(addprefix --label ,$(POWER_LABELS)) --gates --out $(POWER_OUT)

# Copies of the first run whose instances.tsv is cut inside a line and at a line's end, and
# whose report.json has lost its workload_ns, must each stop the report with its own message.
POWER_SPOILED = $(POWER)/spoiled
POWER_SPOILED_RUN = $(abspath $(firstword $(POWER_RUNS)))
power-report-spoiled: scripts/power_report.py
	rm -rf $(POWER_SPOILED)
	for case in inside between figure; do \
	    mkdir -p $(POWER_SPOILED)/$$case/power; \
	    ln -s $(POWER_SPOILED_RUN)/activity $(POWER_SPOILED_RUN)/layout $(POWER_SPOILED)/$$case/; \
	    ln -s $(POWER_SPOILED_RUN)/power/power.tcl $(POWER_SPOILED)/$$case/power/; \
	done
	for case in inside between; do ln -s $(POWER_SPOILED_RUN)/report.json $(POWER_SPOILED)/$$case/; done
	head -n 20000 $(POWER_SPOILED_RUN)/power/instances.tsv > $(POWER_SPOILED)/inside/power/instances.tsv
	sed -n 20001p $(POWER_SPOILED_RUN)/power/instances.tsv | head -c 12 >> $(POWER_SPOILED)/inside/power/instances.tsv
	head -n 20000 $(POWER_SPOILED_RUN)/power/instances.tsv > $(POWER_SPOILED)/between/power/instances.tsv
	ln -s $(POWER_SPOILED_RUN)/power/instances.tsv $(POWER_SPOILED)/figure/power/
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['figures']['workload_ns']; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(POWER_SPOILED_RUN)/report.json $(POWER_SPOILED)/figure/report.json
	for case in inside between figure; do \
	    ! python3 scripts/power_report.py $(POWER_SPOILED)/$$case --out $(POWER_SPOILED)/$$case/report \
	        2> $(POWER_SPOILED)/$$case.log || exit 1; cat $(POWER_SPOILED)/$$case.log; done
	grep -q '^POWER REPORT FAIL: .*/inside/power/instances.tsv: the last line has no end' $(POWER_SPOILED)/inside.log
	grep -q '^POWER REPORT FAIL: .*/between/power/instances.tsv lacks [0-9]* instances of the netlist' $(POWER_SPOILED)/between.log
	grep -q '^POWER REPORT FAIL: .*/figure/report.json lacks the figures workload_ns$$' $(POWER_SPOILED)/figure.log
	@echo "the power report stopped on each spoiled run as it must"

# TRAFFIC WINDOW
# The bench's workload run with a monitor bound into the top, at the period of each grade, on
# the sources of designs/pgd_top_GRADE.json: the first and last lane word at the top's lane ports
# and at each slice's, with the clock and the reset that the sign-off's activity run prints. The
# grade's sources must be there already, since build/csf may be a release's own build that no
# target here may remake.
TRAFFIC = $(POWER)/traffic
TRAFFIC_GRADES ?= csf:8.573 sg2:7.968
TRAFFIC_MODELS = $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
traffic_sources = python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
    print('\\n'.join(['+define+FUNCTIONAL'] + design['files'] + sys.argv[2:] + design['bench']['files']))"

.PHONY: traffic-window
traffic-window: tests/power/traffic_monitor.sv
	@mkdir -p $(TRAFFIC)
	for grade in $(TRAFFIC_GRADES); do \
	    name=$${grade%%:*}; period=$${grade##*:}; \
	    for source in $$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
	        designs/pgd_top_$$name.json) $(CSF_SRC)/tb/pgd_tb.sv; do test -f $$source || { echo "missing $$source"; exit 1; }; done; \
	    $(traffic_sources) designs/pgd_top_$$name.json $(TRAFFIC_MODELS) tb/sg13g2_slgcp_1.v tests/power/traffic_monitor.sv \
	        > $(TRAFFIC)/$$name.f || exit 1; \
	    $(call simulate,$(TRAFFIC)/$$name.f,pgd_tb) --seed 1 --threads 4 --timescale 1ns/1ps \
	        +test=workload +cases=$(CSF_SRC)/tests/cases +period_ns=$$period > $(TRAFFIC)/$$name.log 2>&1 \
	        || { tail -20 $(TRAFFIC)/$$name.log; exit 1; }; \
	    grep -q '^BENCH PASS' $(TRAFFIC)/$$name.log || { echo "$$name: no BENCH PASS"; exit 1; }; \
	    echo "$$name at $$period ns:"; grep -E '^(TRAFFIC|FIGURE cycles)' $(TRAFFIC)/$$name.log || exit 1; \
	done

# Each grade's window configurations must carry the simulated window: the slice's that of lane
# 0, where the slice's power instance sits, and the top's that of all lanes together.
.PHONY: traffic-window-check traffic-window-check-spoiled
traffic-window-check: traffic-window scripts/traffic_window.py
	for grade in $(TRAFFIC_GRADES); do \
	    name=$${grade%%:*}; period=$${grade##*:}; \
	    python3 scripts/traffic_window.py --log $(TRAFFIC)/$$name.log --period $$period \
	        --slice signoff/pgd_slice_$${name}_traffic.toml --top signoff/pgd_top_$${name}_traffic.toml || exit 1; \
	done

# A copy of grade 2's log whose last lane word comes one cycle later must fail both of grade
# 2's configurations, and a copy without the monitor's lines must stop the check.
TRAFFIC_SPOILED = $(TRAFFIC)/spoiled
traffic-window-check-spoiled: scripts/traffic_window.py
	test -f $(TRAFFIC)/sg2.log
	@mkdir -p $(TRAFFIC_SPOILED)
	sed 's/ to 21429.936/ to 21437.904/' $(TRAFFIC)/sg2.log > $(TRAFFIC_SPOILED)/late.log
	! python3 scripts/traffic_window.py --log $(TRAFFIC_SPOILED)/late.log --period 7.968 \
	    --slice signoff/pgd_slice_sg2_traffic.toml --top signoff/pgd_top_sg2_traffic.toml > $(TRAFFIC_SPOILED)/late.out
	cat $(TRAFFIC_SPOILED)/late.out
	grep -q '^FAIL signoff/pgd_slice_sg2_traffic.toml: window 330.672 to 21429.936 ns, simulated 330.672 to 21437.904 ns$$' \
	    $(TRAFFIC_SPOILED)/late.out
	grep -q '^FAIL signoff/pgd_top_sg2_traffic.toml: window 330.672 to 21429.936 ns, simulated 330.672 to 21437.904 ns$$' \
	    $(TRAFFIC_SPOILED)/late.out
	grep -v '^TRAFFIC' $(TRAFFIC)/sg2.log > $(TRAFFIC_SPOILED)/bare.log
	! python3 scripts/traffic_window.py --log $(TRAFFIC_SPOILED)/bare.log --period 7.968 \
	    --slice signoff/pgd_slice_sg2_traffic.toml > $(TRAFFIC_SPOILED)/bare.out
	cat $(TRAFFIC_SPOILED)/bare.out
	grep -q "^TRAFFIC WINDOW FAIL: .*/bare.log lacks the monitor's lane, top or clock lines$$" $(TRAFFIC_SPOILED)/bare.out
	@echo "the traffic window check failed both spoiled logs as it must"

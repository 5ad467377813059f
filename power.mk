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

# release reports, from the sign-off runs and the IR results of the build
OUT ?= $(BUILD)/reports

.PHONY: worst-paths worst-paths-fault ir-maps ir-maps-fault drc-seeds drc-seeds-fault
.PHONY: drc-coverage drc-coverage-lane drc-coverage-top

# The sessions read the constraints that sta.tcl names. Where the work tree has moved on since
# sign-off, SIGNOFF_SOURCES names a checkout of the signed-off commit to read them from instead.
SIGNOFF_SOURCES ?=

# the top's chain definitions name its lockup latches, which get a table of their own
worst_chains = $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains

worst-paths:
	mkdir -p $(OUT)
	python3 scripts/worst_paths.py $(BUILD)/signoff/lane $(BUILD)/signoff/top --chains $(worst_chains) --out $(OUT) \
	  $(if $(SIGNOFF_SOURCES),--sources $(SIGNOFF_SOURCES)) 2>&1 | tee $(OUT)/worst_paths.log

# Copies of the lane's sign-off timing that the report must reject before it starts a session:
# a slack row with a check role unknown to OpenSTA, func at SS without its max rows, and
# without its sta.tsv. Then copies of the top's, for the latch table: shift at SS with its
# latches timed as flops, and without the path that scan_lockup_16 launches. Last the top's own
# timing, through a wrapper around openroad that renames a line of each report's borrowing
# information.
worst_fault = $(OUT)/fault/worst_paths

worst-paths-fault:
	rm -rf $(worst_fault)
	mkdir -p $(worst_fault)/lane
	cp -rs $(abspath $(BUILD))/signoff/lane/report.json $(abspath $(BUILD))/signoff/lane/timing $(worst_fault)/lane/
	rm $(worst_fault)/lane/timing/func/SS/sta.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "slack" && !done { $$3 = "setup check"; done = 1 } { print }' \
	  $(BUILD)/signoff/lane/timing/func/SS/sta.tsv > $(worst_fault)/lane/timing/func/SS/sta.tsv
	! python3 scripts/worst_paths.py $(worst_fault)/lane --out $(worst_fault)/out 2> $(worst_fault)/role.log
	grep -q 'unparsed slack row' $(worst_fault)/role.log
	awk -F '\t' '!($$1 == "slack" && $$2 == "max")' $(BUILD)/signoff/lane/timing/func/SS/sta.tsv \
	  > $(worst_fault)/lane/timing/func/SS/sta.tsv
	! python3 scripts/worst_paths.py $(worst_fault)/lane --out $(worst_fault)/out 2> $(worst_fault)/empty.log
	grep -q 'has no max slack rows' $(worst_fault)/empty.log
	rm $(worst_fault)/lane/timing/func/SS/sta.tsv
	! python3 scripts/worst_paths.py $(worst_fault)/lane --out $(worst_fault)/out 2> $(worst_fault)/missing.log
	grep -q 'missing .*/func/SS/sta.tsv' $(worst_fault)/missing.log
	mkdir -p $(worst_fault)/top
	cp -rs $(abspath $(BUILD))/signoff/top/report.json $(abspath $(BUILD))/signoff/top/timing $(worst_fault)/top/
	rm $(worst_fault)/top/timing/shift/SS/sta.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "slack" && $$3 == "latch setup" { $$3 = "setup" } { print }' \
	  $(BUILD)/signoff/top/timing/shift/SS/sta.tsv > $(worst_fault)/top/timing/shift/SS/sta.tsv
	! python3 scripts/worst_paths.py $(worst_fault)/top --chains $(worst_chains) --out $(worst_fault)/out \
	  2> $(worst_fault)/latches.log
	grep -q 'shows no latch setup check at scan_lockup_8 (chain 8)' $(worst_fault)/latches.log
	awk -F '\t' '$$7 != "scan_lockup_16/Q"' $(BUILD)/signoff/top/timing/shift/SS/sta.tsv \
	  > $(worst_fault)/top/timing/shift/SS/sta.tsv
	! python3 scripts/worst_paths.py $(worst_fault)/top --chains $(worst_chains) --out $(worst_fault)/out \
	  2> $(worst_fault)/launched.log
	grep -q 'scan_lockup_16 (chain 16) launches no path' $(worst_fault)/launched.log
	ln -sf $(abspath $(BUILD))/signoff/top/timing/shift/SS/sta.tsv $(worst_fault)/top/timing/shift/SS/sta.tsv
	printf '#!/bin/sh\n"%s" "$$@" || exit\nsed -i "s/^max time borrow /max borrow time /" "$$WORST_REPORT"\n' \
	  "$$(command -v $${OPENROAD_EXE:-openroad})" > $(worst_fault)/openroad
	chmod +x $(worst_fault)/openroad
	! OPENROAD_EXE=$(abspath $(worst_fault))/openroad python3 scripts/worst_paths.py $(worst_fault)/top \
	  --chains $(worst_chains) --out $(worst_fault)/out 2> $(worst_fault)/borrow.log
	grep -q "unparsed time borrowing line 'max borrow time " $(worst_fault)/borrow.log

ir-maps:
	mkdir -p $(OUT)
	python3 scripts/ir_maps.py lane --ir $(BUILD)/ir/lane --odb $(BUILD)/$(LANE_LEVEL)/final.odb --name $(LANE_LEVEL) \
	  --out $(OUT)
	python3 scripts/ir_maps.py top --ir $(BUILD)/ir/top --lane $(BUILD)/ir/lane --odb $(BUILD)/$(TOP_LEVEL)/final.odb \
	  --name $(TOP_LEVEL) --out $(OUT)

# Copies of the lane's IR results that the pictures must reject: a voltage that is no number,
# a solution with its header alone, and a missing one.
ir_fault = $(OUT)/fault/ir_maps

ir-maps-fault:
	rm -rf $(ir_fault)
	mkdir -p $(ir_fault)
	cp -rs $(abspath $(BUILD))/ir/lane $(ir_fault)/
	rm $(ir_fault)/lane/VDD.all.voltage.csv
	awk 'NR == 100 { sub(/,[^,]*$$/, ",0.69x") } { print }' $(BUILD)/ir/lane/VDD.all.voltage.csv \
	  > $(ir_fault)/lane/VDD.all.voltage.csv
	! python3 scripts/ir_maps.py lane --ir $(ir_fault)/lane --odb $(BUILD)/$(LANE_LEVEL)/final.odb --out $(ir_fault)/out \
	  2> $(ir_fault)/number.log
	grep -q 'VDD.all.voltage.csv:100: unparsed line' $(ir_fault)/number.log
	head -1 $(BUILD)/ir/lane/VDD.all.voltage.csv > $(ir_fault)/lane/VDD.all.voltage.csv
	! python3 scripts/ir_maps.py lane --ir $(ir_fault)/lane --odb $(BUILD)/$(LANE_LEVEL)/final.odb --out $(ir_fault)/out \
	  2> $(ir_fault)/empty.log
	grep -q 'VDD.all.voltage.csv holds no voltages' $(ir_fault)/empty.log
	rm $(ir_fault)/lane/VDD.all.voltage.csv
	! python3 scripts/ir_maps.py lane --ir $(ir_fault)/lane --odb $(BUILD)/$(LANE_LEVEL)/final.odb --out $(ir_fault)/out \
	  2> $(ir_fault)/missing.log
	grep -q 'missing .*VDD.all.voltage.csv' $(ir_fault)/missing.log

# The sign-off DRC of each level again with other seeds, each a draw of other windows. One
# run takes some minutes, and the runs go one at a time because each uses four cores.
DRC_SEEDS ?= 1 2 3 4

level_design = $(if $(filter lane,$(1)),$(LANE_LEVEL),$(TOP_LEVEL))
drc_runs = $(foreach level,lane top,$(foreach seed,$(DRC_SEEDS),$(OUT)/drc_$(level)_$(seed)/report.json))

# signoff exits 1 on a DRC violation, which the window table reports, so only a run without
# its verdict line stops here. The fault target puts a command with no verdict in its place.
DRC_SIGNOFF ?= signoff

define drc_seed
mkdir -p $(OUT)
start=$$(date +%s); \
$(DRC_SIGNOFF) run signoff/$(call level_design,$(1)).toml -D build=$(BUILD) --only drc --seed $(2) -j 4 \
  --out $(OUT)/drc_$(1)_$(2) > $(OUT)/drc_$(1)_$(2).log 2>&1; \
if ! grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN|FAIL) ' $(OUT)/drc_$(1)_$(2).log; then \
  rm -f $@; echo "DRC seed $(2) of $(1) ended without a verdict, see $(OUT)/drc_$(1)_$(2).log"; exit 1; \
fi; \
echo "DRC seed $(2) of $(1): $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/drc_$(1)_$(2).log
endef

$(OUT)/drc_lane_%/report.json: $(BUILD)/$(LANE_LEVEL)/final.gds
	$(call drc_seed,lane,$*)

$(OUT)/drc_top_%/report.json: $(BUILD)/$(TOP_LEVEL)/final.gds
	$(call drc_seed,top,$*)

drc-seeds:
	$(MAKE) --no-print-directory -j1 $(drc_runs)
	python3 scripts/drc_windows.py lane default=$(BUILD)/signoff/lane \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(OUT)/drc_lane_$(seed)) --out $(OUT)
	python3 scripts/drc_windows.py top default=$(BUILD)/signoff/top \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(OUT)/drc_top_$(seed)) --out $(OUT)

# Further seeds, one level at a time, until the draws have covered every window of the die or
# DRC_IDLE seeds in a row add none. Seeds below DRC_FROM are read from OUT where they are
# present, never run. A seed whose report is newer than the GDS is read as it stands, so an
# interrupted loop can be started again. DRC_LAST ends a trial early.
DRC_FROM ?= 1
DRC_IDLE ?= 10
DRC_LAST ?=

drc_coverage = python3 -u scripts/drc_coverage.py $(1) --default $(BUILD)/signoff/$(1) \
	--gds $(BUILD)/$(call level_design,$(1))/final.gds --out $(2) \
	--make '$(MAKE) --no-print-directory -j1 OUT=$(2) $(3)'

drc-coverage:
	$(MAKE) --no-print-directory -j1 -k drc-coverage-lane drc-coverage-top

drc-coverage-lane drc-coverage-top: drc-coverage-%:
	mkdir -p $(OUT)
	$(call drc_coverage,$*,$(OUT)) --first $(DRC_FROM) --idle $(DRC_IDLE) $(if $(DRC_LAST),--last $(DRC_LAST)) \
	  2>&1 | tee $(OUT)/drc_coverage_$*.log

# Copies of the lane's default run that the window table must reject: a run with one window
# drawn twice, and a marker list with a line cut short. Then the coverage loop on copies of
# that run as seeds, with a stand-in for signoff that gives no verdict. It must stop once
# DRC_IDLE seeds add no window and run none after them. It must fail on a seed with no verdict,
# on a report cut short and on a report of another GDS. A seed with a violation must fail it
# too, and still be recorded.
drc_fault = $(OUT)/fault/drc_windows
drc_fault_seed = mkdir -p $(1) && cp $(BUILD)/signoff/lane/report.json $(1)/ && \
	ln -s $(abspath $(BUILD))/signoff/lane/drc $(1)/drc
drc_fault_loop = $(call drc_coverage,lane,$(drc_fault)/$(1),DRC_SIGNOFF=true) --first 5 $(2) \
	> $(drc_fault)/$(1).log 2>&1

drc-seeds-fault:
	rm -rf $(drc_fault)
	mkdir -p $(drc_fault)/lane
	cp -rs $(abspath $(BUILD))/signoff/lane/report.json $(abspath $(BUILD))/signoff/lane/drc $(drc_fault)/lane/
	ln -sf $(abspath $(BUILD))/signoff/lane/drc/window1.gds $(drc_fault)/lane/drc/window0.gds
	! python3 scripts/drc_windows.py lane default=$(drc_fault)/lane --out $(drc_fault) 2> $(drc_fault)/twice.log
	grep -q 'which another file of the run shows too' $(drc_fault)/twice.log
	ln -sf $(abspath $(BUILD))/signoff/lane/drc/window0.gds $(drc_fault)/lane/drc/window0.gds
	rm $(drc_fault)/lane/drc/violations.txt
	sed '5s/ [^ ]*$$//' $(BUILD)/signoff/lane/drc/violations.txt > $(drc_fault)/lane/drc/violations.txt
	! python3 scripts/drc_windows.py lane default=$(drc_fault)/lane --out $(drc_fault) 2> $(drc_fault)/marker.log
	grep -q 'violations.txt:5: unparsed marker' $(drc_fault)/marker.log
	$(call drc_fault_seed,$(drc_fault)/idle/drc_lane_5)
	$(call drc_fault_seed,$(drc_fault)/idle/drc_lane_6)
	$(call drc_fault_loop,idle,--idle 2)
	grep -q 'stopped because 2 seeds in a row added no window' $(drc_fault)/idle.log
	! $(call drc_fault_loop,verdict)
	grep -q 'DRC seed 5 of lane ended without a verdict' $(drc_fault)/verdict.log
	grep -q 'the run of seed 5 of lane failed' $(drc_fault)/verdict.log
	$(call drc_fault_seed,$(drc_fault)/cut/drc_lane_5)
	head -c 1000 $(BUILD)/signoff/lane/report.json > $(drc_fault)/cut/drc_lane_5/report.json
	! $(call drc_fault_loop,cut,--last 5)
	grep -q 'drc_lane_5/report.json: unparsed report' $(drc_fault)/cut.log
	$(call drc_fault_seed,$(drc_fault)/gds/drc_lane_5)
	sed -E 's/("[^"]*final\.gds": ")[0-9a-f]+/\1other/' $(BUILD)/signoff/lane/report.json \
	  > $(drc_fault)/gds/drc_lane_5/report.json
	! $(call drc_fault_loop,gds,--last 5)
	grep -q 'drc_lane_5 judged another .*final.gds than the one in the build' $(drc_fault)/gds.log
	$(call drc_fault_seed,$(drc_fault)/violation/drc_lane_5)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); drc = report["checks"]["drc"]; \
	  drc["status"] = "fail"; drc["figures"]["drc_violations"]["value"] = 2; json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/lane/report.json $(drc_fault)/violation/drc_lane_5/report.json
	! $(call drc_fault_loop,violation,--last 5)
	grep -q 'DRC FAIL lane seed 5: drc fail, 2 violations' $(drc_fault)/violation.log
	awk -F '\t' '$$1 == 5 && $$5 == 2 { found = 1 } END { exit !found }' $(drc_fault)/violation/drc_coverage_lane.tsv

.PHONY: power-report power-report-fault

power_liberty = $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_inputs = --lane $(BUILD)/$(LANE_LEVEL)/final.odb --top $(BUILD)/$(TOP_LEVEL)/final.odb \
	--lane-report $(BUILD)/signoff/lane/report.json --top-report $(BUILD)/signoff/top/report.json \
	--liberty $(power_liberty) --lane-level $(LANE_LEVEL) --top-level $(TOP_LEVEL)

power-report:
	mkdir -p $(OUT)
	python3 scripts/power_report.py $(power_inputs) --out $(OUT) 2>&1 | tee $(OUT)/power_report.log

# Inputs that the report must reject, each with its own message: the lane's report.json without
# its power figures, then missing, a Liberty leakage value that is no number, a cell in use with no
# leakage at SS, and a missing database.
power_fault = $(OUT)/fault/power_report

power-report-fault:
	rm -rf $(power_fault)
	mkdir -p $(power_fault)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]["figures"]; \
	  report["figures"] = {name: value for name, value in report["figures"].items() if "power" not in name}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(BUILD)/signoff/lane/report.json $(power_fault)/report.json
	! python3 scripts/power_report.py $(power_inputs) --lane-report $(power_fault)/report.json \
	  --out $(power_fault)/out 2> $(power_fault)/figures.log
	grep -q 'power section has no figure power_mw' $(power_fault)/figures.log
	rm $(power_fault)/report.json
	! python3 scripts/power_report.py $(power_inputs) --lane-report $(power_fault)/report.json \
	  --out $(power_fault)/out 2> $(power_fault)/report.log
	grep -q 'missing .*/fault/power_report/report.json' $(power_fault)/report.log
	cp -rs $(power_liberty) $(power_fault)/lib
	rm $(power_fault)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
	awk '/leakage_power \(\)/ { group = 1 } group && /value :/ && !done { sub(/;/, "x;"); done = 1 } /}/ { group = 0 } \
	  { print }' $(power_liberty)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > $(power_fault)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
	! python3 scripts/power_report.py $(power_inputs) --liberty $(power_fault)/lib --out $(power_fault)/out \
	  2> $(power_fault)/value.log
	grep -q 'SEQ_LVT_SS_nldm_220123.lib:[0-9]*: unparsed value' $(power_fault)/value.log
	ln -sf $(power_liberty)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(power_fault)/lib/
	rm $(power_fault)/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
	zcat $(power_liberty)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  | awk '$$1 == "cell" { cell = $$2 } cell == "(BUFx2_ASAP7_75t_R)" && /leakage_power \(\)/ { skip = 1 } \
	  !skip { print } skip && /}/ { skip = 0 }' | gzip > $(power_fault)/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
	! python3 scripts/power_report.py $(power_inputs) --liberty $(power_fault)/lib --out $(power_fault)/out \
	  2> $(power_fault)/leakage.log
	grep -q 'BUFx2_ASAP7_75t_R of oce_lane has no leakage in the SS Liberty' $(power_fault)/leakage.log
	! python3 scripts/power_report.py $(power_inputs) --top $(power_fault)/final.odb --out $(power_fault)/out \
	  2> $(power_fault)/database.log
	grep -q 'missing .*/fault/power_report/final.odb' $(power_fault)/database.log

# hold cells by level and by class
.PHONY: hold-report hold-report-fault

hold_databases = --lane $(BUILD)/$(LANE_LEVEL)/final.odb --top $(BUILD)/$(TOP_LEVEL)/final.odb
hold_inputs = $(hold_databases) --lef $(BUILD)/$(LANE_LEVEL)/oce_lane.lef

hold-report:
	mkdir -p $(OUT)
	python3 scripts/hold_report.py $(hold_inputs) --out $(OUT) 2>&1 | tee $(OUT)/hold_report.log

# Inputs that the report must reject: a missing database, a copy of the lane with the output of
# its first hold cell cut from its net, and a copy of the lane's LEF without its size. The last
# passes only the damaged LEF, since a second one would decide by reading order.
hold_fault = $(OUT)/fault/hold_report

hold-report-fault:
	rm -rf $(hold_fault)
	mkdir -p $(hold_fault)
	! python3 scripts/hold_report.py $(hold_inputs) --top $(hold_fault)/final.odb 2> $(hold_fault)/database.log
	grep -q 'missing .*/fault/hold_report/final.odb' $(hold_fault)/database.log
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/$(LANE_LEVEL)/final.odb $(hold_fault)/lane.def > $(hold_fault)/lane_def.tcl
	openroad -no_init -no_splash -exit $(hold_fault)/lane_def.tcl > /dev/null
	awk '/^NETS/ { nets = 1 } nets && !done && sub(/ \( ([^ ]*\/)?hold[0-9]+ Y \)/, "") { done = 1 } { print } \
	  END { exit !done }' $(hold_fault)/lane.def > $(hold_fault)/open.def
	! python3 scripts/hold_report.py $(hold_inputs) --lane $(hold_fault)/open.def 2> $(hold_fault)/open.log
	grep -q 'its output reaches no endpoint' $(hold_fault)/open.log
	sed '/^ *SIZE /d' $(BUILD)/$(LANE_LEVEL)/oce_lane.lef > $(hold_fault)/oce_lane.lef
	! python3 scripts/hold_report.py $(hold_databases) --lef $(hold_fault)/oce_lane.lef 2> $(hold_fault)/size.log
	grep -q ' of $(TOP_LEVEL) (.*u_lane) has no LEF size' $(hold_fault)/size.log

# Paths across the lane ports, timed on the top alone with the lane's Liberty view and flat with
# both levels, func setup at SS and hold at FF. The first node_data bit is also timed alone,
# as it is the pin that the fault target loads.
.PHONY: port-paths port-paths-fault

port_pin = node_data[0]
port_paths = python3 scripts/port_paths.py $(1) --lane-views $(BUILD)/$(LANE_LEVEL) --top-level $(TOP_LEVEL) \
	--view-config flow/$(LANE_LEVEL)/config.mk --port '$(port_pin)' --out $(2) 2>&1 | tee $(2)/port_paths.log

port-paths:
	mkdir -p $(BUILD)/ports
	$(call port_paths,$(flat_inputs),$(BUILD)/ports)

# A copy of the lane SPEF with 10 fF more on the port node of the first node_data bit. The
# view's error at that pin, setup at SS, must grow by more than the margin against the plain run
# on every lane, and the group must fail.
port_fault = $(BUILD)/ports/fault

port-paths-fault:
	mkdir -p $(port_fault)
	awk -v port='$(port_pin)' '$$1 == "*C_UNIT" { added = 10 / ($$3 == "PF" ? 1000 * $$2 : $$3 == "FF" ? $$2 : 0) } \
	  $$1 ~ /^\*[0-9]+$$/ && $$2 == port && NF == 2 { id = $$1 } \
	  $$1 == "*D_NET" { inside = ($$2 == id) } inside && $$1 == "*D_NET" { $$3 += added } \
	  inside && /^\*(CONN|CAP|RES)/ { section = $$1 } \
	  inside && section == "*CAP" && NF == 3 && $$2 == port { $$3 += added; loaded++ } \
	  $$1 == "*END" { inside = 0 } { print } END { exit !loaded }' \
	  $(BUILD)/$(LANE_LEVEL)/final.spef > $(port_fault)/loaded.spef
	! $(call port_paths,$(filter-out $(BUILD)/$(LANE_LEVEL)/final.spef,$(flat_inputs)) $(port_fault)/loaded.spef,$(port_fault))
	awk -v port='$(port_pin)' '$$1 == "FAIL" && $$2 == "setup" && $$3 == "SS" && $$5 == port { print; found = 1 } \
	  END { exit !found }' $(port_fault)/port_paths.log
	awk -v port='$(port_pin)' '$$1 ~ /^(PASS|FAIL)$$/ && $$2 == "setup" && $$3 == "SS" && $$5 == port \
	  && match($$0, /view error [-+][0-9.]+ ps/) { error = substr($$0, RSTART + 11, RLENGTH - 14) + 0; \
	  if (FILENAME == ARGV[1]) plain[$$4] = error; else if ($$4 in plain) { drop = plain[$$4] - error; \
	  print $$4, "view error at", port, plain[$$4], "->", error, "ps"; lanes++; if (drop <= 5) low++ } } \
	  END { exit !(lanes && !low) }' $(BUILD)/ports/port_paths.log $(port_fault)/port_paths.log

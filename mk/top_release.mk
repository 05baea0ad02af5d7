# ============================================================================
# top_release.mk
# Full-size place and route on four seeds
# ============================================================================

RELEASE_SEEDS  ?= 1 2 3 4
# The heap placer at its default density: at 78 % of the logic cells the
# static placer spread cells over every tile and router1 did not converge on
# two seeds in four (runs/pnr_closure/record.rst, section 6)
RELEASE_PLACER ?= heap
RELEASE_PNR    := $(BUILD)/release/$(RELEASE_PLACER)

.PHONY: pnr-seeds

# Make counts the stamps as intermediate files and deleted them after the
# run, so the next run placed and routed every seed again
.PRECIOUS: $(RELEASE_PNR)/seed%/route.sha

$(RELEASE_PNR)/seed%/route.sha: FORCE $(TOP_SYNTH)/efifo_top.json
	$(call content_stamp,$(TOP_SYNTH)/efifo_top.json $(TOP_LPF) $(TOP_FLOORPLAN),$(TOP_DEVICE) --placer $(RELEASE_PLACER) --seed $* --write)

# A seed whose routing has not converged in RELEASE_TIMEOUT seconds is
# stopped, and the summary fails on its unfinished log.
RELEASE_TIMEOUT ?= 10800

$(RELEASE_PNR)/seed%/route.log: $(RELEASE_PNR)/seed%/route.sha $(TOP_SYNTH)/efifo_top.json
	timeout $(RELEASE_TIMEOUT) nextpnr-ecp5 $(TOP_DEVICE) --json $(TOP_SYNTH)/efifo_top.json \
	  $(addprefix --lpf ,$(TOP_LPF)) --pre-pack $(TOP_FLOORPLAN) --placer $(RELEASE_PLACER) --seed $* \
	  --textcfg $(@D)/efifo_top.config --report $(@D)/report.json --detailed-timing-report \
	  --sdf $(@D)/route.sdf --write $(@D)/routed.json \
	  -l $@.new > /dev/null || true
	mv $@.new $@

$(RELEASE_PNR)/seed%/efifo_top.bit: $(RELEASE_PNR)/seed%/route.log
	ecppack --compress $(@D)/efifo_top.config $@

# The summary judges the routes before any bitstream is packed, so that a
# seed that did not finish is reported rather than stopping the pack. A
# seed that finished with a missed clock is still packed and drawn, and the
# target fails afterwards on the summary's verdict.
pnr-seeds: $(TOP_SYNTH)/efifo_top.json
	$(MAKE) --no-print-directory -j 4 $(RELEASE_SEEDS:%=$(RELEASE_PNR)/seed%/route.log)
	python3 scripts/pnr_summary.py --crossings constraints/crossings.csv \
	  $(RELEASE_SEEDS:%=$(RELEASE_PNR)/seed%/route.log) > $(RELEASE_PNR)/summary.txt; \
	  echo $$? > $(RELEASE_PNR)/summary.status; cat $(RELEASE_PNR)/summary.txt
	finished=""; for seed in $(RELEASE_SEEDS); do \
	  if grep -q 'Program finished normally' $(RELEASE_PNR)/seed$$seed/route.log; then \
	    finished="$$finished $(RELEASE_PNR)/seed$$seed/efifo_top.bit"; fi; done; \
	  test -z "$$finished" || $(MAKE) --no-print-directory -k -j 4 $$finished
	python3 scripts/placement_picture.py --units $(RELEASE_PNR)/seed1/routed.json \
	  $(RELEASE_PNR)/placement_units.png
	test "$$(cat $(RELEASE_PNR)/summary.status)" = 0

# ----------------------------------------------------------------------------
# Every full-size result, outside CI
# ----------------------------------------------------------------------------
.PHONY: release release-pnr release-long release-coverage release-units \
        release-equiv release-four-state release-gate release-model release-netlist release-checks

# The groups run side by side, and -k lets every group finish and report
# when another fails. The long suite runs all its fifteen tests at once, so
# that the eight parts of capture_wrap_long, the longest, start at the
# beginning. The whole readout of capture_wrap_long in one run (make
# tb-whole, about 7 hours) is not part of the release.
release:
	$(MAKE) --no-print-directory -k -j 10 release-pnr release-long release-coverage release-units \
	  release-equiv release-four-state release-gate release-model release-checks

# The netlist is made once, before the two groups that use it: two sub-makes
# that each found it missing ran the synthesis at once and lost one stamp.
release-netlist:
	$(MAKE) --no-print-directory $(TOP_SYNTH)/efifo_top.json

# The interface budgets are taken from seed 1 even when another seed
# misses, and the group fails afterwards on the seeds' verdict
release-pnr: release-netlist
	$(MAKE) --no-print-directory pnr-seeds; status=$$?; \
	  $(MAKE) --no-print-directory io-budget && test $$status = 0

release-long:
	$(MAKE) --no-print-directory TB_JOBS=15 tb-long

release-coverage:
	$(MAKE) --no-print-directory coverage

release-units:
	$(MAKE) --no-print-directory port-ooc lanes-timing tx257-timing bridge-ooc bridge-pins \
	  trace-ooc sdram-ooc sdram-io hold-probe

release-equiv:
	$(MAKE) --no-print-directory equiv

release-four-state:
	$(MAKE) --no-print-directory four-state four-state-planted

# The clock and reset domain checks of the netlist and the line word phase
# against the PLL phase, with both wrapper sets
release-checks: release-netlist
	$(MAKE) --no-print-directory check-domains check-resets line-phase-test

release-gate: release-netlist
	$(MAKE) --no-print-directory gate-smoke gate-smoke-planted

# The groups of a release run side by side on every core, so a model check
# takes longer than alone (column_unlock_runs: 274 s alone, over 300 s in the
# release of commit 70f7325). The limit is there to stop a check that hangs,
# so the release gives it 1,800 s; a time-out still fails the group.
release-model:
	$(MAKE) --no-print-directory MURPHI_TIMEOUT=1800 model

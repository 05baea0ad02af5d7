# ============================================================================
# synth.tcl
# Full-design synthesis for the LFE5U-85F
# ============================================================================

yosys -import

set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set output $build/synth

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# The package goes first. DP16KD is declared only among the installed
# simulation models, which slang cannot read whole, so the make flow cuts its
# declaration out into the build folder.
set cells /usr/local/share/yosys/ecp5

set sources [concat \
  rtl/core/efifo_pkg.sv \
  [lsort [lsearch -all -inline -not [glob rtl/core/*.sv] rtl/core/efifo_pkg.sv]] \
  [lsort [glob rtl/lib/ecp5/*.sv]] \
  [lsort [glob rtl/io/*.sv]] \
  rtl/top/efifo_top.sv \
  $cells/cells_bb.v \
  $output/DP16KD.v]

read_slang --top efifo_top {*}$sources

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
synth_ecp5 -nowidelut -top efifo_top -json $output/efifo_top.json

tee -o $output/utilization.txt stat

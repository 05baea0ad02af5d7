# ============================================================================
# gate_netlist.tcl
# Verilog netlist of the synthesized design for simulation
# ============================================================================

yosys -import

set json    $::env(GATE_JSON)
set netlist $::env(GATE_NETLIST)
set plant   [expr {[info exists ::env(GATE_PLANT)] ? $::env(GATE_PLANT) : ""}]

read_json $json
hierarchy -top efifo_top
renames efifo_top efifo_top_gate

# ----------------------------------------------------------------------------
# Block RAM parameters
# ----------------------------------------------------------------------------
# synth_ecp5 adds an input multiplexer setting per pin and the initial
# content to every DP16KD. The testbench model declares neither, so each
# setting is checked to be the plain pin and the content to be zero before
# they are dropped.
set ram_pins {CEA CEB CLKA CLKB WEA WEB RSTA RSTB OCEA OCEB}
foreach side {A B} {
  for {set bit 0} {$bit < 18} {incr bit} { lappend ram_pins DI$side$bit DO$side$bit }
  for {set bit 0} {$bit < 14} {incr bit} { lappend ram_pins AD$side$bit }
  for {set bit 0} {$bit < 3} {incr bit} { lappend ram_pins CS$side$bit }
}
set ram_contents {}
for {set row 0} {$row < 64} {incr row} { lappend ram_contents [format INITVAL_%02X $row] }

set rams [split [string trim [tee -q -s result.string select -list efifo_top_gate/t:DP16KD]] "\n"]
set dropped {INIT_DATA WID}
foreach pin $ram_pins { lappend dropped ${pin}MUX }
foreach name $ram_contents { lappend dropped $name }

set settings 0
foreach ram $rams {
  set cell [lindex [split $ram /] 1]
  foreach pin $ram_pins {
    if {[catch {rtlil::get_param -string efifo_top_gate $cell ${pin}MUX} setting]} continue
    if {$setting ne $pin} { error "$cell: ${pin}MUX is $setting" }
    incr settings
  }
  foreach name $ram_contents {
    if {[string first 1 [rtlil::get_param efifo_top_gate $cell $name]] >= 0} {
      error "$cell: $name is not zero"
    }
  }
  if {[rtlil::get_param -string efifo_top_gate $cell INIT_DATA] ne "STATIC"} {
    error "$cell: INIT_DATA is not STATIC"
  }
}
log "checked [llength $rams] DP16KD, $settings pin settings"
setparam {*}[concat {*}[lmap name $dropped {list -unset $name}]] efifo_top_gate/t:DP16KD

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The named LUT4 gets the complement of its truth table, so that a run on
# this netlist shows that the comparison and the checkers catch a fault.
# The SDRAM data pads are BB cells that synth_ecp5 maps to TRELLIS_IO. They
# go back to BB, which the testbench models, once each is checked to be
# bidirectional.
set pads [split [string trim [tee -q -s result.string select -list efifo_top_gate/t:TRELLIS_IO]] "\n"]
foreach pad $pads {
  set cell [lindex [split $pad /] 1]
  if {[rtlil::get_param -string efifo_top_gate $cell DIR] ne "BIDIR"} { error "$cell: DIR is not BIDIR" }
}
log "checked [llength $pads] TRELLIS_IO"
setparam -unset DIR efifo_top_gate/t:TRELLIS_IO
chtype -set BB efifo_top_gate/t:TRELLIS_IO

if {$plant ne ""} {
  set init [rtlil::get_param efifo_top_gate $plant INIT]
  if {[string length $init] != 16} { error "$plant: INIT $init is not a LUT4 table" }
  set flipped [string map {0 1 1 0} $init]
  rtlil::set_param efifo_top_gate $plant INIT $flipped
  log "planted: $plant INIT $init -> [rtlil::get_param efifo_top_gate $plant INIT]"
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# The testbench reads the tristate enables by name
select -assert-count 1 efifo_top_gate/w:sdram_dq_tristate
select -assert-count 1 efifo_top_gate/w:usb_data_enable

select efifo_top_gate
write_verilog -noattr -selected $netlist

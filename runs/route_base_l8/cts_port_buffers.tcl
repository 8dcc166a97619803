# ============================================================================
# cts_port_buffers.tcl : input buffers beside the clock pins
# ============================================================================

# The flow buffers no clock port, so the pin drove 1.3 mm of wire to the
# tree's root with a 0.77 ns slew. A strong buffer beside each clock pin
# drives that wire instead, and the tree is built from its output.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]

foreach port {clk smp_clk} {
  set bterm [$block findBTerm $port]
  set pin_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]

  set buffer [odb::dbInst_create $block $master "${port}_input_buffer"]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  $buffered setSigType CLOCK
  foreach sink [$pin_net getITerms] {
    $sink disconnect
    $sink connect $buffered
  }
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 611 "$port: input buffer at the pin"
}

global_connect
detailed_placement

# ------------------------------------------------------------------
# scan_flush_cells.tcl
# Zero-delay cell models from the kit's Liberty
# ------------------------------------------------------------------

# Flops come out as nonblocking assignments, so a zero-delay clock tree
# cannot race a chain link. Liberty leaves the clock gates out, so they
# are written below from their pins.

set models $::env(CELLS_OUT)
set libraries $::env(CELLS_LIBS)

# ==================================================================
# Cells with a function
# ==================================================================

foreach lib $libraries {
  yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $models

# ==================================================================
# Clock gates
# ==================================================================

set gates {}
foreach lib $libraries {
  if {[string match *.gz $lib]} {
    set channel [open "|gzip -dc $lib"]
  } else {
    set channel [open $lib]
  }
  foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(ICG[A-Za-z0-9_]+)"?\s*\)} [read $channel]] {
    lappend gates $cell
  }
  close $channel
}

set output [open $models a]
foreach cell [lsort -unique $gates] {
  puts $output "
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule"
}
close $output

if {[llength $gates] == 0} {
  error "cells: no clock gate found in $libraries"
}
puts "cells: models of [llength $libraries] libraries and [llength [lsort -unique $gates]] clock gates in $models"

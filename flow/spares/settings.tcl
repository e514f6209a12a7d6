# THE SPARE-CELL BASE
# Release 1.3's settings, then the spare islands that its routed layout
# takes in free sites. No cell of release 1.3 moves, and its wires stay.
source [file join [file dirname [file normalize [info script]]] .. lp settings.tcl]
set layout_dir [setting LAYOUT_DIR build/lp_spares/layout]
set spare_start [setting SPARE_START build/lp/layout/final.odb]

# ISLANDS
# One island holds the design's own scan flip-flop and clock gate, the
# common gates of one and two inputs, and the low ties for its inputs. The
# kit has no two-input multiplexer, so AO22 with a spare inverter on the
# select stands in for one. A high tie stays open for a later change that
# needs a constant 1.
set spare_mix {
  sdfh SDFHx1_ASAP7_75t_L
  icg ICGx1_ASAP7_75t_L
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  buf_1 BUFx2_ASAP7_75t_L
  buf_2 BUFx2_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  tielo_0 TIELOx1_ASAP7_75t_L
  tielo_1 TIELOx1_ASAP7_75t_L
  tielo_2 TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_reach 25.0                 ;# um, from any row site to the middle of the nearest island
set spare_plan_reach 23.0            ;# um, from the planned point, which an island's middle misses by up to 2 um
set spare_grid 4.0                   ;# um, pitch of the planned points
set spare_dense_reach 15.0           ;# um, from each register of the APB register file
set spare_dense_registers {u_regs.}
set spare_tie_pins 16                ;# pins on one tie cell
set spare_tie_distance 12.0          ;# um, from a tie cell to each of its pins
set spare_fill_prefix SPAREFILL_

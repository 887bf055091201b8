set top ack_bank

# synthesis
set rtl_files [concat rtl/ack_pkg.sv [lsort [glob -nocomplain rtl/lib/*.sv]] [lsort [glob -nocomplain rtl/bank/*.sv]]]
set black_boxes {}
set clock_period 943
set separate_mapping {bank_window bitmap_update received_ranges}

# floorplan
set target_utilisation 0.53
set aspect_ratio 1.6
# Growth from the scan netlist was 7% through placement (port and timing buffers), and the tree and hold buffers are taken as 5% more.
set repair_allowance 0.12
set core_margin 0.540
set macro_halo 1.0
# Rows stop this far from a memory's sides, so that its 256-pin buses on every M4 track can turn onto M3 and M5.
set pin_keepout 5.0
set macro_channel 2.0
set pin_channel 18.0
set pin_layer M4
# outline fixed at RTL freeze (commit ed6cf29), as derived from that synthesis at 53% with taps and 1.6:1
set bank_outline {171.072 106.920}

# memories by role, matched on the instance path
set sram_roles {
  bitmap        {fakeram7_64x256 *bitmap*}
  send_times    {fakeram7_64x256 *send*}
  received      {fakeram7_64x256 *receiv*}
  window        {fakeram7_128x64 *window*}
}

# clock tree
# Every memory joins the register tree at a leaf. The bitmap's read-modify-write starts and ends at one
# clock pin, and since the loss search left it, no read path needs its memory clocked early.
set early_memories {}
# Leaves more than 20 ps after their tree's median are fed again and leaves wider than 40 um give their
# sinks to nearer leaves. The release's worst path launched from the loss frontier's encoder on a leaf
# 234 ps after the clock port and was captured at 150 ps, 84 ps of the 82 ps it missed (run 46).
set leaf_late 20.0
set leaf_span 40.0
# inner tree buffers at least this far apart (um)
set tree_spread 3.0

# routing
# wire capacitance per um by layer, from scripts/fit_wire_rc.py on the routed bank of run 51
set wire_capacitance {M2 0.197 M3 0.172 M4 0.214 M5 0.148}
set signal_capacitance 0.188
set min_layer M2
set max_layer M5
# clock nets that drive no register
set clock_layers M4-M5
set top_supply_layer M5
# Straps every 5.4 um. At 3.24 um their via stacks took M3 and M4 tracks on every row, and with the loss
# frontier's logic the global route overflowed in 1,931 gcells (run 24).
set strap_pitch 5.4
set strap_offset 1.5

# scan
set scan_chains 2

# placement
# The loss frontier's nets are what the bank is short of, so cells are packed closer: at 0.60 the bank
# with the bitmap above overflowed in 4,198 gcells, at 0.70 in none (runs 27 and 28).
set place_density 0.70
# The window memory's read data drives its write data's cone and registers, and every other use through one
# buffer of this cell at the pins. In run 58 a read data bit drove 29 loads itself and 26 more across the bank,
# and its paths into the chunk start missed by 22.7 ps. A BUFx6f drove its 37 fF with an 83 ps slew, and the
# chunk start missed by 4.1 ps (run 62). BUFx12f gives 20 ps, which takes about 10 ps off every path behind it,
# and the bank met by 2.9 ps (run 65).
set window_read_buffer BUFx12f_ASAP7_75t_L

# ECO
# Setup and hold repair on the routed bank with its extracted wires. On run 38 it reached -94.5 ps against
# the routed bank's -82.1 ps and its result was refused, after an hour of repair and full reroute. With the
# families fixed in the RTL it has few paths left to mend: on run 58 it resized 6 cells and took setup from
# -22.7 to +4.0 ps.
set eco_repair 1

# Clock tree targets of htp_core, by clock and corner, in ns

# Insertion is the latest arrival at a clock pin, counted from the clock's port,
# and skew the spread of arrivals within one group of pins.
#
# core_clk enters on the north edge beside the keep-out, and its farthest
# registers, the packet FIFO's in the south-east corner, lie 4.1 mm away along
# the channels.  The way there has eight stages at the slow corner: the root,
# three trunk buffers a segment of up to 1.2 mm apart, a tap or a gate feeder,
# the clock gate, and the builder's two levels.  A clkbuf_16 driving a segment
# takes 0.5 to 0.6 ns there, and a builder level 0.35, which gives 4.2 ns on
# placement estimates.  Global routes lay 1.75 times the estimated wire on the
# trunk and add about 1 ns, so the target is 5.5 ns.  The fast corner takes 0.4
# of the slow corner's delay.  Skew is the timing budget's 0.3 ns with gated
# branches, scaled the same way at the fast corner.
#
# link_clk enters on the east edge beside its 98 registers, which lie within
# 1.25 mm of the port: the root, one trunk buffer and the builder's two levels
# take about 2.1 ns on global routes.
set clock_insertion_limits {
  core_clk {slow 5.5 fast 2.3}
  link_clk {slow 2.5 fast 1.0}
}
set clock_skew_limits {
  core_clk {slow 0.30 fast 0.15}
  link_clk {slow 0.30 fast 0.15}
}

# Groups that must hold pins; the link clock has no clock gate and no SRAM
set clock_groups_expected {
  core_clk {all registers gated free sram}
  link_clk {all registers free}
}

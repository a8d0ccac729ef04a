# ============================================================================
# clock_schedule.tcl : scheduled core_clk offsets by pin group
# ============================================================================

# Each entry: group name, macro masters, their clock pins, and the offset in
# ps at each corner against the mean arrival of the core_clk flops without an
# offset (clock schedule document, section 2). The clock check measures ss
# and ff on the routed block. The tree step aims its placement estimate at
# the build value, 40 ps ahead of ss, because the routed wires to the macro
# buffers add 26 to 41 ps to that estimate (runs R12 and R15).
set clock_schedule {
  {macro_clocks
    {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64}
    {clk wclk rclk}
    {ss -30 ff -50 build -70}}
}

# Tolerance on every scheduled offset
set clock_schedule_tolerance 20

# ============================================================================
# clock_schedule.tcl : scheduled core_clk offsets by pin group
# ============================================================================

# Each entry: group name, macro masters, their clock pins, offset in ps
# against the mean arrival of the core_clk flops without an offset. The
# clock tree hook builds these offsets and the clock check measures them.
set clock_schedule {
  {macro_clocks
    {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64}
    {clk wclk rclk}
    -70}
}

# Tolerance on every scheduled offset
set clock_schedule_tolerance 20

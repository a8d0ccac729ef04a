# ============================================================================
# clock_schedule.tcl : scheduled core_clk offsets by macro group
# ============================================================================

# Each entry: group name, macro masters, their clock pins, the offset in ps
# at each corner against the mean arrival of the core_clk flops without an
# offset, and the macro instances of the group (glob patterns). The groups
# follow the trunk node that feeds their macros (clock schedule document,
# section 2). The clock check measures ss and ff on the routed block. The
# tree step aims its placement estimate at the build value.
set clock_schedule {
  {macro_west
    {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64}
    {clk wclk rclk}
    {ss -59 ff -25 build -70}
    {u_buffer.u_bank0.* u_buffer.u_bank1.* u_buffer.u_bank2.* u_buffer.u_bank3.* u_count_loop.*}}
  {macro_center
    {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64}
    {clk wclk rclk}
    {ss -65 ff -48 build -70}
    {u_buffer.u_bank4.* u_buffer.u_bank5.* u_buffer.u_bank6.* u_buffer.u_bank7.*}}
  {macro_east
    {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64}
    {clk wclk rclk}
    {ss -49 ff -19 build -70}
    {u_buffer.u_bank8.* u_buffer.u_bank9.* u_buffer.u_bank10.* u_buffer.u_bank11.* u_adjust.* u_sweep.*}}
}

# Tolerance on every scheduled offset
set clock_schedule_tolerance 20

# Whether a macro instance belongs to a schedule entry
proc clock_schedule_member {entry instance} {
  foreach pattern [lindex $entry 4] {
    if {[string match $pattern $instance]} {
      return 1
    }
  }
  return 0
}

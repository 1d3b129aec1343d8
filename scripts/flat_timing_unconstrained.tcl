# Unconstrained endpoints of flat timing and why each may stay so

# An entry holds its modes, its endpoint patterns and the reason. Brackets in a
# pattern are literal and * stands for any run of characters, so the names
# that synthesis adds to a register are left open. The check fails on an
# endpoint that no entry of its mode matches, and on a pattern that matches
# nothing in one of its modes.
#
# All entries but the first are D pins whose only timed path starts at a
# reset pin. The reset pins carry no input delay and are bounded by a maximum
# delay of the mode's core period from the pins (constraints/hist_top.sdc).
# report_checks times these paths against that bound, but check_setup still
# lists the pins, because none of their arrivals has a clock.

set unconstrained_endpoints {
  {
    {func shift capture mbist tap}
    {apb_paddr[0] apb_paddr[1]}
    {Byte-lane bits of the APB address. The APB slave and the register decode
     read only the word address (bits 11:2), so synthesis removes the two input
     flops and the ports drive nothing.}
  }

  {
    {func shift capture mbist tap}
    {u_core_reset.sync_chain[0]*/D}
    {First stage of the core reset synchronizer, fed from core_rst_n, which is
     asynchronous to core_clk. Hold is left to the synchronizer.}
  }

  {
    {func shift capture mbist tap}
    {u_regs.u_tap_reset_sync.meta*/D}
    {First stage of the synchronizer that brings tap_trst_n into core_clk for
     the BIST status view. The pin is asynchronous to core_clk.}
  }

  {
    {shift capture}
    {part_rst_q[*]*/D}
    {Partition reset flops. They register rst_sync_n, which the core reset
     synchronizer's bypass takes straight from core_rst_n while test_mode is
     1. In function they take the synchronized reset and are timed.}
  }

  {
    {shift capture}
    {u_capture.live_q*/D}
    {Live flag of the TDC capture, which registers rst_sync_n and so takes
     core_rst_n through the bypass in test mode.}
  }

  {
    {shift capture}
    {u_mbist.reset_seen_q*/D}
    {Reset-seen flag of the BIST controller, the inverse of rst_sync_n, and so
     of core_rst_n through the bypass in test mode.}
  }

  {
    {shift capture}
    {u_part*/u_bist.reset_seen_q*/D}
    {Reset-seen flag of each partition's BIST pins, the inverse of the
     partition's reset pin. In test mode the top drives that pin from
     core_rst_n instead of from part_rst_q.}
  }
}

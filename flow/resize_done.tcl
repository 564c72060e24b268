# Setup is repaired once at placement, with ideal clocks, ahead of legalization.
# The flow as shipped leaves this to the clock tree stage, which is too late to see at placement
# whether the RTL meets the core clock.
repair_timing_helper -setup

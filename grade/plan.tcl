# Plan entries of the 160 MHz grade

# Keep the core of the 137.5 MHz layouts, so that die, pad ring and macro sites stay
set plan(core_size) {1516.32 1519.56}

# Buffers of the clock tree that the SRAMs' clock pins skip, so that their read data arrives earlier
set plan(macro_clock_levels) 3

# Setup slack that the routed ECO repairs to on extracted wires
# The hand-off views, which read the kit's Liberty revision and extract with the kit's rules, read
# up to 0.21 ns less setup than this stage on the longest paths.
set plan(eco_setup_margin) 0.25

# Tree buffers that a divider's clock pin may climb when its registers arrive after their partners
# In the 1.2.2 layout the clk_div4 registers of det_output arrived 0.2 ns behind their core
# partners, which widened the window that the routed ECO keeps, and the tree's skew reached
# 0.734 ns at the slow corner. Only a higher clock pin brings them forward.
set plan(divider_lead_levels) 3

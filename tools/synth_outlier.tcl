# Persimmon-RWC synthesis of release 1.1

# Leave the added registers ungated
# The release is an ECO on the routed 1.0.1 layout, whose clock tree must gain no gate.
set_clock_gating -except {
    u_core.u_spi_regs/edge_limit*
    u_core.u_spi_regs/rejected_edge_count*
    u_core.u_edge_monitor/rejected_edge_event
}

# Synthesize as for release 1.0.1
source [file join [file dirname [info script]] synth.tcl]

# Spare cells

# Hold the clock pins of the unused spare flops at their tie
# Their clock, data and scan pins stay on the tielo nets until a metal change takes a flop into use,
# and a flop taken into use leaves those nets.
set spare_clock_pins {}
foreach pin [get_pins -of_objects [get_nets spare_*_low*]] {
    if {[string match spare_*_flop*/CLK [get_full_name $pin]]} {
        lappend spare_clock_pins $pin
    }
}
set_case_analysis 0 $spare_clock_pins

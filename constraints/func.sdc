# CLOCKS
create_clock -name clk -period 12.8 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
create_clock -name afe_clk -period 250.0 [get_ports afe_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip holds axi_clk within 0.5 ns of clk at the pins. Uncertainty between the two clocks
# carries that skew on top of the 0.4 ns and 0.05 ns, in both directions. In OpenSTA every path
# between clk and axi_clk lost 0.50 ns of setup and 0.50 ns of hold slack each way, and paths
# within axi_clk kept theirs. Source latency on axi_clk would do the same on crossings, but it
# replaces the generated clock's own latency and costs paths within axi_clk 1.0 ns before the tree.
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup 0.9 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.55 -from [get_clocks $from] -to [get_clocks $to]
}

# MODE
# The flow leaves test_mode and scan_en free, because placement buffers no input that case
# analysis holds. Sign-off holds both.
set sdc_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow"}]
if {$sdc_role ne "flow"} {
    # Functional mode holds test_mode low, so the reset synchronisers are not bypassed.
    set_case_analysis 0 [get_ports test_mode]

    # Functional mode holds scan_en low, so every scan flop captures its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# DERATES
# The flow times the slow and fast corners in one session, so it takes the wider factor on each side.
set cell_derates {slow {0.95 1.092} typical {0.95 1.05} fast {0.92 1.05} flow {0.92 1.092}}
set sram_derates {slow {0.90 1.144} typical {0.90 1.10} fast {0.873 1.10} flow {0.873 1.144}}

lassign [dict get $cell_derates $sdc_role] early late
set_timing_derate -early -cell_delay $early
set_timing_derate -late -cell_delay $late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets 10% where characterised cells get 5%.
lassign [dict get $sram_derates $sdc_role] early late
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay $early $sram
set_timing_derate -late -cell_delay $late $sram

source /opt/signoff/sdc.tcl

# AFE INGRESS
set afe_clock [at_mean_arrival afe_clk]
set afe_inputs [get_ports {afe_valid afe_data[*]}]
set_input_delay {*}$afe_clock -max 100.0 $afe_inputs
set_input_delay {*}$afe_clock -min 0.0 $afe_inputs

# DETECT STROBE AND EVENT STREAM
set core_clock [at_mean_arrival clk]
set detect_outputs [get_ports {detect_valid detect_channel[*]}]
set_output_delay {*}$core_clock -max 6.4 $detect_outputs
set_output_delay {*}$core_clock -min 0.0 $detect_outputs

set event_outputs [get_ports {event_valid event_data[*]}]
set_output_delay {*}$core_clock -max 5.8 $event_outputs
set_output_delay {*}$core_clock -min 0.0 $event_outputs
set_input_delay {*}$core_clock -max 5.8 [get_ports event_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports event_ready]

# AXI4-LITE
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 10.2 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 10.2 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# RESETS
# Each reset enters only the reset synchronisers, at a reset pin where its copy asserts at once and
# at the first stage's data pin where the copy asserts at a clock edge. The input delay only names
# the domain, since a bound of one core period replaces the recovery or setup check at the pin and
# hold is not checked there.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0.0 -clock afe_clk [get_ports afe_rst_n]
set resets [get_ports {rst_n axi_rst_n afe_rst_n}]
set_max_delay 12.8 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# TEST PORTS
set_input_delay {*}$core_clock -max 6.4 [get_ports scan_in[*]]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 6.4 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out[*]]

# INGRESS FIFO CROSSINGS
proc ingress_registers {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match u_ingress/* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set afe_side [ingress_registers afe_clk]
set core_side [ingress_registers clk]

# The Gray write pointer reaches clk through a three-stage synchroniser, and the FIFO words are read
# by clk, through the read side and the lane, only after their pointer has crossed. One core period
# keeps the pointer bits within one code step of each other and every word settled before any clk
# register or macro pin takes it. Hold has no meaning across the crossing.
set_max_delay 12.8 -ignore_clock_latency -from $afe_side -to [get_clocks clk]
set_false_path -hold -from $afe_side -to [get_clocks clk]

# The Gray read pointer returns to afe_clk through a two-stage synchroniser, bounded in the same way.
set_max_delay 12.8 -ignore_clock_latency -from $core_side -to [get_clocks afe_clk]
set_false_path -hold -from $core_side -to [get_clocks afe_clk]

# SCAN LOCKUP LATCHES
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # A lockup latch launches only into the scan input of a flop of the next clock, which functional
    # mode never selects. One core period bounds that crossing, and hold has no meaning across it.
    set_max_delay 12.8 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}

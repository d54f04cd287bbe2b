# a small routed design for the threshold swap's own checks: a 24-buffer path with
# about 80 ps of setup slack at SS, a two-buffer path near the hold limit and a
# buffer driving 16 registers close to the slew limit
set case_dir $::env(SWAP_CASE_DIR)
set platform $::env(PLATFORM_DIR)

# netlist
set stages 24
set loads 16
set netlist [open $case_dir/swap_case.v w]
puts $netlist "module swap_case (clk_fast, scan_clk, test_mode, scan_en, d, q, fan_q);"
puts $netlist "  input clk_fast, scan_clk, test_mode, scan_en, d;"
puts $netlist "  output q;"
puts $netlist "  output \[[expr {$loads - 1}]:0\] fan_q;"
puts $netlist "  wire \[$stages:0\] chain;"
puts $netlist "  wire \[2:0\] short;"
puts $netlist "  wire fan_in, fan_out;"
puts $netlist "  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_fast), .D(d), .QN(chain\[0\]));"
for {set stage 0} {$stage < $stages} {incr stage} {
  puts $netlist "  BUFx2_ASAP7_75t_L chain_$stage (.A(chain\[$stage\]), .Y(chain\[[expr {$stage + 1}]\]));"
}
puts $netlist "  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_fast), .D(chain\[$stages\]), .QN(q));"
puts $netlist "  DFFHQNx1_ASAP7_75t_R short_launch (.CLK(clk_fast), .D(d), .QN(short\[0\]));"
puts $netlist "  BUFx2_ASAP7_75t_L short_0 (.A(short\[0\]), .Y(short\[1\]));"
puts $netlist "  BUFx2_ASAP7_75t_L short_1 (.A(short\[1\]), .Y(short\[2\]));"
puts $netlist "  DFFHQNx1_ASAP7_75t_R short_capture (.CLK(clk_fast), .D(short\[2\]), .QN());"
puts $netlist "  DFFHQNx1_ASAP7_75t_R fan_launch (.CLK(clk_fast), .D(d), .QN(fan_in));"
puts $netlist "  BUFx2_ASAP7_75t_L fan_driver (.A(fan_in), .Y(fan_out));"
for {set load 0} {$load < $loads} {incr load} {
  puts $netlist "  DFFHQNx1_ASAP7_75t_R fan_$load (.CLK(clk_fast), .D(fan_out), .QN(fan_q\[$load\]));"
}
puts $netlist "endmodule"
close $netlist

# libraries of both corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${suffix}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
}
read_verilog $case_dir/swap_case.v
link_design swap_case

# layout
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
make_tracks
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.5
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 10

# constraints
create_clock -name clk_fast -period 640 [get_ports clk_fast]
set_input_delay 100 -clock clk_fast [get_ports d]
set_output_delay 0 -clock clk_fast [get_ports {q fan_q*}]
set_output_delay -min 100 -clock clk_fast [get_ports {q fan_q*}]
set_max_transition $::env(SWAP_MAX_SLEW) [current_design]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# A fault replaces the stage's decision for each cell, as a broken check there would.
set fault_bodies {
  none {}
  accept_all {
    replace_cell $cell ${base}_ASAP7_75t_$flavour
    return 1
  }
  lower_threshold {
    replace_cell $cell ${base}_ASAP7_75t_SL
    return 1
  }
  weak_driver {
    if {[get_full_name $cell] ne "fan_driver"} {
      return 0
    }
    replace_cell $cell ${base}_ASAP7_75t_R
    return 1
  }
}
set fault_body [dict get $fault_bodies $::env(SWAP_FAULT)]
if {$fault_body ne ""} {
  rename proc tcl_proc
  tcl_proc proc {name arguments body} {
    if {$name eq "try_swap"} {
      set body $::fault_body
    }
    uplevel 1 [list tcl_proc $name $arguments $body]
  }
}

set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(RESULTS_DIR) $case_dir
source $::env(SWAP_SCRIPT)

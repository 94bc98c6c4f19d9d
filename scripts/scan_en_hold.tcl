# -----------------------------------------------------------------------------
# scan_en_hold.tcl    Hold checks of scan_en at ring_clk registers
# -----------------------------------------------------------------------------

# In mode func every register that scan_en reaches must keep a hold check at
# the launch edge, the ring_clk registers too. Each ring_clk endpoint with a
# setup check from scan_en needs a hold check against a capture edge within
# one core period of the launch edge at time zero. Fails when there is no such
# endpoint at all, since the check then proves nothing.
source flow/setup.tcl
load_design $::env(NETLIST)

set setup_ends [dict create]
foreach path_end [find_timing_paths -path_delay max -from [get_ports scan_en] -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[get_full_name [get_property $path_end endpoint_clock]] eq "ring_clk"} {
    dict set setup_ends [get_full_name [get_property $path_end endpoint]] 1
  }
}

set hold_ends [dict create]
set shifted 0
foreach path_end [find_timing_paths -path_delay min -from [get_ports scan_en] -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $setup_ends $endpoint]} {
    continue
  }
  set offset [expr {[$path_end target_clk_time] * 1e12}]
  dict set hold_ends $endpoint $offset
  if {abs($offset) > $core_period} {
    incr shifted
    puts "shifted hold check: $endpoint, capture edge at [format %.1f $offset] ps"
  }
}

set missing 0
dict for {endpoint unused} $setup_ends {
  if {![dict exists $hold_ends $endpoint]} {
    incr missing
    if {$missing <= 10} {
      puts "no hold check: $endpoint"
    }
  }
}

set count [dict size $setup_ends]
puts "scan_en to ring_clk: $count endpoints with setup, [dict size $hold_ends] with hold, $missing without, $shifted shifted"
if {$count == 0 || $missing > 0 || $shifted > 0} {
  puts "SCAN_EN HOLD FAIL"
  exit 1
}
puts "SCAN_EN HOLD PASS"

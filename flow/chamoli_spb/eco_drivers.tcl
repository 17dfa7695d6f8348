# WEAK DRIVERS OF LONG NETS, a step of the top ECO's final pass (sourced by eco.tcl after the sizing on the extracted
# wires, with the extracted SPEF read at each corner).
# On base-eco2 all four setup misses end in u_merge.output_lane[*]: on each path a nand4_1 or nand3_1, which the kit
# has in no larger size, drives 90 to 107 fF of extracted spine wire, with a stage delay of 1.4 to 1.6 ns and an output
# slew of up to 1.9 ns that costs the next cell 0.5 ns more. Sizing cannot help such a cell. Here, on each path under
# the margin, an output of a combinational cell that has no larger size, whose stage takes longer than the stage limit
# and whose slew is above the slew limit gets a buffer at its own location (legalized beside it later): the buffer
# takes over the net with its loads and its long wire, and the cell then drives only the buffer's input over a short
# new net. Both nets are routed again with the rest of the ECO's changes.
# insert_buffer moves the driver, not the loads, so the long net keeps its name; the extracted parasitics that OpenSTA
# keeps for the cell's output pin no longer match the new nets, so this step decides on the timing before any insertion
# and the ECO's slack after it is an estimate. Sign-off's extraction judges the result.
proc eco_buffer_weak_drivers {margin stage_limit slew_limit buffer} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set delay [expr {$arrival - $previous}]
        set inst [get_cells -of_objects $pin]
        set ref [get_property $inst ref_name]
        set slew [get_property $pin slew_max]
        if {$delay > $stage_limit && $slew > $slew_limit && ![regexp {_(s?df|dl|s?lgcp)} $ref] \
            && [eco_bigger_master $ref] eq "" && ![dict exists $found [get_full_name $pin]]} {
          dict set found [get_full_name $pin] [list $inst $ref $delay $slew]
        }
      }
      set previous $arrival
    }
  }
  set inserted 0
  dict for {pin_name facts} $found {
    lassign $facts inst ref delay slew
    set db_inst [sta::sta_to_db_inst $inst]
    set net [get_nets -of_objects [get_pins $pin_name]]
    lassign [$db_inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -net [get_full_name $net] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_driver_buf -net_name eco_driver_net
    incr inserted
    utl::info FLW 925 [format "%s (%s): stage %.3f ns, slew %.3f ns on %s; %s inserted behind it" $pin_name $ref \
      $delay $slew [get_full_name $net] $buffer]
  }
  utl::info FLW 926 "weak drivers of long nets buffered: $inserted"
}
eco_buffer_weak_drivers 0.1 0.5 0.6 sg13g2_buf_4

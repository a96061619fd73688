# Clock pins at the middle of the west and east edges, on Metal3

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set middle [expr {round([$die yMax] / 2.0 / $units / 0.42) * 0.42}]

# The location is the pin's centre, so it stands half a pin inside the edge to stay in the die
place_pin -pin_name core_clk -layer Metal3 -location [list 0.3 $middle] -pin_size {0.6 0.6}
place_pin -pin_name link_clk -layer Metal3 -location [list [expr {$die_width - 0.3}] $middle] -pin_size {0.6 0.6}

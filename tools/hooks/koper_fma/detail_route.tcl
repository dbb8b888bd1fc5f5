# wiring faults left by the router
puts "detail route: [check_wiring] wiring faults"

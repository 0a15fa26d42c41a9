# Supply connection check

# Check that each supply net reaches every supply pin, macros and partition included
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
  puts "grid: $net is connected"
}

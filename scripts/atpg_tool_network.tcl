# ATPG network of a level

set top $::env(ATPG_TOP)
set network $::env(ATPG_NETWORK)
set cell_lib $::env(ATPG_CELL_LIB)
set map [file join [file dirname [info script]] atpg_tool_map.v]

proc fail {message} {
  puts "atpg-tool: FAIL: $message"
  exit 1
}

foreach file [concat $cell_lib $::env(ATPG_SRAM_LIBS) $::env(ATPG_NETLISTS) $map] {
  if {![file exists $file]} { fail "no file $file" }
}
puts "atpg-tool: $top network from $::env(ATPG_NETLISTS)"

# Read the cell functions, the clock gate and the SRAMs as black boxes
yosys read_liberty -ignore_miss_func $cell_lib
yosys read_liberty -lib -ignore_redef $cell_lib
foreach lib $::env(ATPG_SRAM_LIBS) { yosys read_liberty -lib $lib }

# Read the netlists without the physical-only cells
foreach netlist $::env(ATPG_NETLISTS) { yosys read_verilog $netlist }
yosys delete t:sg13g2_fill_* t:sg13g2_decap_* t:sg13g2_antennanp
yosys hierarchy -check -top $top
yosys flatten -noscopeinfo

# Drop the inverted copy of each flop that the Liberty reader builds for QN, and flops outside the chains that
# drive nothing
yosys opt_clean

# Map the flops and clock gates to capture logic
yosys techmap -map $map t:\$_DFF_PP0_ t:sg13g2_slgcp_1
yosys techmap

# Tie the SRAM read data to 0, as the test modes force it
yosys select -set sram_data t:RM_IHPSG13_* %x:+\[A_DOUT\] t:RM_IHPSG13_* %d
yosys delete t:RM_IHPSG13_*
yosys setundef -undriven -zero @sram_data

# Check that only gates and flops are left
yosys select -assert-none t:* t:\$_* %d

# Hold the test pins as in capture, with clk standing for the capture pulse
set held {test_mode 1 scan_enable 0 clk 1}
if {$top eq "belukha_fce"} { lappend held test_clk 0 tck 0 }
yosys cd $top
foreach {port value} $held {
  yosys select -assert-count 1 w:$port
  yosys delete -port w:$port
  yosys connect -set $port 1'$value
}
yosys cd ..

# Fold the constants. The flop passes of opt are left out, because they would remove every flop on its constant
# clock pin.
for {set pass 0} {$pass < 3} {incr pass} {
  yosys opt_expr -mux_undef -mux_bool -fine
  yosys opt_merge
  yosys opt_clean -purge
}
yosys check -assert
yosys stat

# Name each flop output after its instance, so that a pattern bit can be traced to its scan cell. A flop that
# drives a port directly keeps the port's name.
yosys tee -q -o $network.flops dump t:\$_DFF_P_
set dump [open $network.flops]
set cell ""
set renamed 0
yosys cd $top
while {[gets $dump line] >= 0} {
  if {[regexp {^\s*cell } $line]} {
    if {![regexp {^\s*cell \S+ \$flatten\\(\S+?)\.\$auto\$liberty} $line -> cell]} { set cell "" }
  } elseif {$cell ne "" && [regexp {^\s*connect \\Q (\\\S+\.\S+)$} $line -> wire]} {
    yosys tee -q rename $wire [string map {\\ ""} $cell].Q
    incr renamed
  }
}
close $dump
yosys cd ..
file delete $network.flops
puts "atpg-tool: named $renamed flop outputs after their instances"

# Write the network, in which every flop is a .latch with its output as an input of the tool
yosys write_blif -noalias -top $top $network
puts "atpg-tool: wrote $network"

# Abakan-QDE scan chain trace

source flow/settings.tcl

# Read the netlist, or a database
set design $::env(QDE_DESIGN)
set table $::env(QDE_CHAINS)
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $design
  link_design qde
}
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs, output gates and scan_out pins it feeds
# Each found item is a list: kind, instance or port, inverters passed.
proc follow {net} {
  set found {}
  set waiting [list [list $net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net inverted
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName] $inverted]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set instance [$term getInst]
      set master [[$instance getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $instance $inverted]
      } elseif {[string match scan_out_gate_* [$instance getName]]} {
        lappend found [list gate $instance $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set step [expr {$kind eq "INV" ? 1 : 0}]
        foreach out [$instance getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [list [$out getNet] [expr {$inverted + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain from its input pin to its output pin
set file [open $table w]
set faults 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "chain $chain: no scan_in\[$chain\] net"
    incr faults
    continue
  }
  set next [follow [$term getNet]]
  set length 0
  set inversions 0
  set first ""
  set last ""
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
    lassign [lindex $next 0] - flop inverted
    incr length
    incr inversions [expr {$inverted + 1}]
    if {$first eq ""} {
      set first [$flop getName]
    }
    set last [$flop getName]
    if {$length > 100000} break
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set next {}
      break
    }
    set next [follow [$output getNet]]
  }
  if {[llength $next] != 1 || [lindex $next 0 0] ne "gate"} {
    puts "chain $chain: forks or stops after $length flops ([llength $next] loads: [lrange $next 0 2])"
    incr faults
    continue
  }
  lassign [lindex $next 0] - gate inverted
  incr inversions $inverted
  set next [follow [[$gate findITerm Y] getNet]]
  if {[llength $next] != 1 || [lindex $next 0 0] ne "port" || [lindex $next 0 1] ne "scan_out\[$chain\]"} {
    puts "chain $chain: its gate [$gate getName] reaches $next, not scan_out\[$chain\]"
    incr faults
    continue
  }
  incr inversions [lindex $next 0 2]
  puts $file "$chain $length [expr {$inversions % 2}]"
  puts [format "chain %2d: %5d flops, %s, %s .. %s" $chain $length \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}] $first $last]
}
close $file
if {$faults} {
  puts "Traced with $faults faults"
  exit 1
}
puts "Traced $scan_chains chains into $table"

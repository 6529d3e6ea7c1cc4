# Timing of the macros' clock gates

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the cells and the macros at one corner
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  dict for {group release} $releases {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*] 0]
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}
read_db $::env(DATABASE)

# Time as sign-off does: extracted wires, propagated clocks, 5% OCV
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Find each macro clock pin and the gate that drives it
set block [ord::get_db_block]
set gates {}
set macro_pins {}
set data_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$name in {clk rclk wclk}} {
      lappend macro_pins [$iterm getName /]
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend gates [[$driver getInst] getName]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend data_pins [$iterm getName /]
    }
  }
}
if {[llength $macro_pins] == 0} {
  puts "FAIL macro_gate_timing: no macro clock pins found"
  exit 1
}
puts "macro_gate_timing: $corner, [llength $macro_pins] macro clock pins, [llength $gates] of them gated"

# Report the worst paths into the gates' enables and the macros' inputs
proc worst {label pins kind} {
  if {[llength $pins] == 0} {
    puts "$label: none"
    return
  }
  set path [lindex [find_timing_paths -to [get_pins $pins] -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL $label: no path"
    exit 1
  }
  puts [format "%s: worst %s slack %.1f ps at %s" $label $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set enable_pins {}
foreach gate $gates {
  lappend enable_pins $gate/ENA
}
set kind [expr {$corner eq "FF" ? "min" : "max"}]
worst "gate enables" $enable_pins $kind
worst "macro inputs" $data_pins $kind
if {[llength $enable_pins]} {
  report_checks -to [get_pins $enable_pins] -path_delay $kind -format full_clock_expanded -digits 1
}

# Compare the macro clock arrivals with the registers'
set arrivals {}
foreach pin $macro_pins {
  lappend arrivals [expr {[get_property [get_pins $pin] arrival_max_rise]}]
}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers [get_property [get_pins [[$inst findITerm CLK] getName /]] arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "clock arrival: registers mean %.1f ps over %d, macro pins %.1f to %.1f ps" $register_mean \
  [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set worst_slew 0.0
foreach pin $macro_pins {
  set slew [expr {[get_property [get_pins $pin] slew_max_rise]}]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts [format "macro clock pins: worst slew %.1f ps" $worst_slew]

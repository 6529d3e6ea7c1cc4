# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the port nets that the scan cells hang on
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  error "scan_swap: the design has no scan_en or test_mode port"
}

# Replace an instance by one of another master under the same name. The scan
# flop has two pins more, which swapMaster refuses.
proc replace_flop {block inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  return $flop
}

# Swap each plain rising-edge flop for the scan flop of its size and
# threshold. Both store the complement and drive it on QN, so D and QN keep
# their nets and only SE and SI are new.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> size vt]} {
    if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$vt in the libraries"
  }
  set scan_flop [replace_flop $block $inst $scan_master]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept other flops"

# Tie the test enable of every clock gate to test_mode, so that shift runs
# with every gate open. Inferred gates come out of synthesis tied low.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $test_mode} {
    $enable disconnect
    $enable connect $test_mode
    incr retied
  }
}
puts "scan_swap: $retied clock gates tied to test_mode"

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

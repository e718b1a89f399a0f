# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Pair every flop with its scan twin
# Both share the functional pins by name, and the twin adds SCD and SCE.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 920 "scan swap: the design has no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Replace the flops and tie their enables
# The twin has two more pins than the flop, which swapMaster refuses, so each
# flop is rebuilt under its own name with its nets and place moved over.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  $inst rename "${name}_scan_swap"
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$scan_flop eq "NULL"} {
    utl::error FLW 921 "scan swap: cannot make a [$twin getName] for $name"
  }
  if {[$inst getPlacementStatus] ne "NONE"} {
    $scan_flop setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}

# Count what stays outside the chains
set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL"
      && ![string match *gcp* [$master getName]]} {
    incr others
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops now scan flops, $others sequential cells left"
if {$others > 0} {
  utl::error FLW 922 "scan swap: $others sequential cells have no scan twin"
}

# Scan swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_enable drives nothing"
}

# Swap each plain flop for its scan twin, keeping name, D, CLK and QN
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    continue
  }

  # Leave the reset synchronizer off the chains, so that its first stage feeds only its second
  if {[string match u_reset_sync.* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: $master has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped for SDFH"

# Every remaining flop must be one the chains leave out on purpose
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match u_reset_sync.* [$inst getName]]} {
    error "scan_swap: [$inst getName] ($master) is left without a scan twin"
  }
}

# ----------------------------------------------------------------------------
# scan_swap.tcl : replace flops by their scan twins
# ----------------------------------------------------------------------------

# ASAP7's SDFH and SDFL have only QN, like the DFFHQN and DFFLQN that
# synthesis maps to, so every D, CLK and QN connection carries over. Chains
# are stitched later: until then SE hangs on scan_en and SI on the flop's own
# QN, which keeps the shift hold check local.

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} { error "scan swap: $::env(DESIGN_NAME) has no scan_en port" }
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} continue
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_${suffix}]
  if {$twin eq "NULL"} { error "scan swap: no scan twin for $name" }

  # The masters differ in pin count, so the flop is rebuilt under its name
  set flop [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop]
  foreach {pin net} $nets {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${flop}_[string tolower $pin]]
    }
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  incr swapped
}

# Only asynchronous flops may stay (the reset synchronizers)
set others {}
foreach name $kept {
  if {![regexp {^(DFFASRHQN|ICG|SDF)} $name]} { lappend others $name }
}
if {[llength $others]} {
  error "scan swap: sequential cells without a scan twin: [lsort -unique $others]"
}
utl::info FLW 910 "scan swap: $swapped flops now scan flops, [llength $kept] cells kept"

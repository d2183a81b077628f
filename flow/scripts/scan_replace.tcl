# Mux-D scan flops
# Each flop becomes the scan cell of its own family and drive, so that reset
# flops keep a single output (OpenROAD's scan_replace picks the larger
# sdfrbp and sedfxbp).

set db [ord::get_db]
set block [ord::get_db_block]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master -> family drive]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s${family}_$drive]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster sky130_fd_sc_hd__s${family}_1]
  }
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No scan cell for $master ([$inst getName])."
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}
utl::info FLW 921 "Replaced $replaced flops with scan flops."

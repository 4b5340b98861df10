# Netlist and estimated parasitics of a placed level, in the folders of a sign-off run

set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow-corner views, with the partitions' views at the top
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${version}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
if {$level eq "xbar_plane"} {
  read_liberty $::env(PLANE_TILE_VIEWS)/xbar_tile_SS.lib
  read_liberty $::env(PLANE_SCHED_VIEWS)/xbar_sched_SS.lib
}

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# Netlist without taps, spacers, decap and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# Wires estimated from placement on the platform's layer RC
#
# ASAP7 has one set of RC for every corner, so the slow and fast files are the same.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef

# The database is flat, so a slash inside a name is no divider. The reader would look for
# a module there, so the file declares another divider, as sign-off's extraction does.
set stream [open $out/parasitics/estimated.spef]
set text [read $stream]
close $stream
regsub {\*DIVIDER /} $text {*DIVIDER |} text
set stream [open $out/parasitics/SS.spef w]
puts -nonewline $stream $text
close $stream
file delete $out/parasitics/estimated.spef $out/parasitics/FF.spef
file link -symbolic $out/parasitics/FF.spef SS.spef

set stream [open $out/source.txt w]
puts $stream "$level from $database, wires estimated from placement"
close $stream

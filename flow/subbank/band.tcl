# Buffers that repair puts between a port and its band register join no region, and legalisation would push them
# out of the band and stretch the port path. Each buffer on a port's net joins the band, and so does the rest of a
# string that starts there. Buffers on the internal side of a band register stay out.
proc join_boundary_band {} {
  set block [ord::get_db_block]
  set group [$block findGroup boundary_registers]
  set joined [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match {BUF*} [[$inst getMaster] getName]]} continue
      foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set touches [expr {[llength [$net getBTerms]] > 0 && [$net getName] ni {clk scan_en}}]
        foreach iterm [$net getITerms] {
          if {[dict exists $joined [[$iterm getInst] getName]]} {
            set touches 1
          }
        }
        if {$touches} {
          $group addInst $inst
          dict set joined [$inst getName] 1
          set changed 1
          break
        }
      }
    }
  }
  puts "boundary band: [dict size $joined] buffers joined"
}

# PORT BUFFERS
# The chains are stitched after repair has buffered the ports, so the last flop of each chain drives its scan_out
# port beside its functional loads. A port whose net meets more than one cell gets a buffer of its own, placed at
# the pin, and joins the band.
proc port_is_buffered {bterm} {
  set net [$bterm getNet]
  return [expr {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1}]
}
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set tag [string map {[ _ ] {}} $name]
  set old [$bterm getNet]
  set new [odb::dbNet_create $block port_${tag}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_${tag}_buf]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm connect $new
    [$inst findITerm A] connect $old
    [$inst findITerm Y] connect $new
  } else {
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    [$inst findITerm A] connect $old
    [$inst findITerm Y] connect $new
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
}
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk}} continue
    if {![port_is_buffered $bterm]} {
      lappend ports $bterm
    }
  }
  return $ports
}
proc buffer_ports {master} {
  set names {}
  foreach bterm [unbuffered_ports] {
    buffer_port $bterm $master
    lappend names [$bterm getName]
  }
  puts "port buffers: [llength $names] added, on $names"
}

# Before the clock tree: SRAM clock pins leave their clock nets

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flip-flops. Their clock pins are taken off here and hung on
# the register tree by the post-tree hook, so macro paths see ordinary skew.
set ::odtu_sram_clocks {}
foreach master_name $::env(ODTU_SRAM_MASTERS) {
  set clock_pins {}
  foreach lib_pin [get_lib_pins -quiet $master_name/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin_name $clock_pins {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::odtu_sram_clocks [list [$inst getName] $pin_name [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "[llength $::odtu_sram_clocks] SRAM clock pins taken off the clock nets"

# Hardened blocks
# On the macro tree with the clock gates, the slices' pins were reached late
# and the register tree was padded to wait for them (run 21). Their clock pins
# leave the tree too, and the level's own tree script feeds them afterwards.
set ::odtu_block_clocks {}
if {[info exists ::env(ODTU_BLOCK_MASTERS)]} {
  foreach master_name $::env(ODTU_BLOCK_MASTERS) {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set iterm [$inst findITerm $::env(ODTU_BLOCK_CLOCK_PIN)]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::odtu_block_clocks [list [$inst getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 941 "[llength $::odtu_block_clocks] block clock pins taken off the clock nets"
}

# Clock wires are estimated on M5, where the tree's trunks run, instead of the
# platform's mixed figure of 51 ohm/um.
set_wire_rc -clock -layer M5

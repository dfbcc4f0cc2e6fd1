# Kit and design setup

set platform $::env(PLATFORM_DIR)
set design nampa_pbc
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)

# Leave scan_en free in the functional constraints
# Shift paths then get hold repair too.
set scan_en_free 1

# Read the corners' libraries, cells first so that their units hold
# A stage names its corners in flow_corners before it sources this file, and the slow corner alone is the default.
if {![info exists flow_corners]} {
  set flow_corners slow
}
set corner_files {slow SS typical TT fast FF}
set libraries $platform/lib/NLDM
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set pvt [dict get $corner_files $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $libraries/$master.lib
  }
}

# Keep cells out of repair
# The xp33 drives and the 333 gates stay out already, because the kit update bans them.
set_dont_use {*xp33_ASAP7* AOI333* OAI333* SDF* ICG* DFFHQx4* DHL* DLL*}

# Read the technology, cell and macro views
proc read_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Set wire values
# The kit gives M8 and M9 no resistance, which stops power grid analysis, so they get the extraction rules' values.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Read the constraints
# A line whose object list matches nothing is only a warning to the timer, so the flow stops on it.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -line {not found|does nothing} $messages]
  if {$unmatched > 0} {
    error "$unmatched constraint messages in $file name objects that the design lacks"
  }
}

# Read a saved stage
proc load_stage {stage} {
  read_db $::env(FLOW_BUILD)/$stage/nampa_pbc.odb
  set_wire_values
  read_constraints $::env(FLOW_SDC)
}

# Write a stage
proc save_stage {stage} {
  set folder $::env(FLOW_BUILD)/$stage
  file mkdir $folder
  write_db $folder/nampa_pbc.odb
  puts "saved $folder/nampa_pbc.odb"
}

# Trace a clock pin back to its port
# The walk goes through clock gates (CLK) and buffers or inverters (A).
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# List the scan flops
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Tell a synchronizer's first stage
# Its name comes from the synchronizer wrapper, and its data come straight from another clock.
proc first_stage {inst clock} {
  if {[string match {*first_stage*} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set source [[$iterm getInst] findITerm CLK]
      if {$source ne "NULL" && [clock_port $source] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

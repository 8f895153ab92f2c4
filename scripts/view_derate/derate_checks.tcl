# ---------------------------------------------------------------------
# derate_checks.tcl   timing view with derated check arcs
# ---------------------------------------------------------------------

set derate_checks_script [file join [file dirname [file normalize [info script]]] derate_checks.py]

# write_timing_model sets the SDC's derates aside while it times the
# block, so every setup and hold arc that it writes is an underated path.
# The model is written as it is, then each input is timed from a virtual
# clock with and without the derates, and derate_checks.py adds the
# difference to the input's check arcs. The session is left without
# derates and with the virtual clock, so this comes after every other
# timing step.
proc write_derated_model {library lib_file work_dir} {
  file mkdir $work_dir
  set model_file [file join $work_dir ${library}_model.lib]
  set table_file [file join $work_dir ${library}_checks.tsv]
  file delete -force $lib_file

  # Clock at the ports
  # The model writes check arcs only for clocks that enter at a port.
  set port_clocks {}
  set inner_clocks {}
  foreach clock [all_clocks] {
    set at_port 0
    foreach source [$clock sources] {
      if {[$source is_top_level_port]} {
        set at_port 1
        set clock_pin [get_full_name $source]
      }
    }
    if {$at_port} {
      lappend port_clocks $clock
    } else {
      lappend inner_clocks $clock
    }
  }
  if {[llength $port_clocks] != 1} {
    error "derate checks: [llength $port_clocks] clocks enter at ports, one is needed"
  }
  set period [sta::time_sta_ui [[lindex $port_clocks 0] period]]

  write_timing_model -library_name $library $model_file

  # Virtual clock at every input
  # It launches at 0 like the model's arrivals. Zero uncertainty makes
  # the setup margin the period less the slack, and the hold margin the
  # negated slack.
  set probe view_derate_probe
  create_clock -name $probe -period $period -waveform [list 0 [expr {$period / 2.0}]]
  foreach clock [concat $port_clocks $inner_clocks] {
    set_clock_uncertainty 0 -from [get_clocks $probe] -to $clock
  }
  foreach clock $inner_clocks {
    set_false_path -from [get_clocks $probe] -to $clock
  }

  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    if {![$pin is_pwr_gnd]} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -add_delay -clock [get_clocks $probe] $inputs

  # Worst slack from each input
  # Slack is read at the input itself, one path for each tag there, so
  # that one timing update serves every input. A path that reaches no
  # check keeps a required time of exactly 0, the same as its arrival.
  # Under set_max_delay or set_min_delay the model subtracts the clock
  # latency all the same, so its margin can't be measured this way and
  # those arcs are left as written.
  set kept {}
  foreach pass {derated underated} {
    if {$pass eq "underated"} {
      unset_timing_derate
    }
    sta::find_requireds
    foreach port $inputs {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          set worst ""
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[string first " $probe " " [$path tag] "] < 0} continue
            if {[$path required] == 0.0} continue
            if {[string first " PathDelay " " [$path tag] "] >= 0} {
              set check [expr {$side eq "max" ? "setup" : "hold"}]
              if {"$name:$check" ni $kept} {
                lappend kept $name:$check
              }
              continue
            }
            set slack [sta::time_sta_ui [$path slack]]
            if {abs($slack) > 1e15} continue
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
          $paths finish
          set slacks($pass,$name,$edge,$side) $worst
        }
      }
    }
  }

  # Correction table
  set table [open $table_file w]
  puts $table [join {pin check rise_correction fall_correction rise_margin fall_margin} \t]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {check side} {setup max hold min} {
      if {"$name:$check" in $kept} continue
      set row [list $name $check]
      set margins {}
      set found 0
      foreach edge {rise fall} {
        set derated   $slacks(derated,$name,$edge,$side)
        set underated $slacks(underated,$name,$edge,$side)
        if {($derated eq "") != ($underated eq "")} {
          error "derate checks: $name $check $edge is timed in one pass only"
        }
        if {$derated eq ""} {
          lappend row -
          lappend margins -
          continue
        }
        set found 1
        lappend row [format %.5f [expr {$underated - $derated}]]
        if {$check eq "setup"} {
          lappend margins [format %.5f [expr {$period - $underated}]]
        } else {
          lappend margins [format %.5f [expr {-$underated}]]
        }
      }
      if {$found} {
        puts $table [join [concat $row $margins] \t]
      }
    }
  }
  close $table

  set keep {}
  foreach item $kept {
    lappend keep --keep $item
  }
  exec $::env(PYTHON_EXE) $::derate_checks_script --clock-pin $clock_pin {*}$keep \
    --corrections $table_file $model_file $lib_file >@ stdout 2>@ stderr
}

# ============================================================================
# views_liberty.tcl          Timing model of the block at one corner
# ============================================================================

# One corner a session: with several corners loaded, write_timing_model gives
# the fast model the slow clock-to-output arcs.
set corner $::env(VIEWS_CORNER)
set work   $::env(VIEWS_WORK)

suppress_message STA 1212

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/views.sdc

# Constraints as the tool holds them, for the driving-cell check
write_sdc -no_timestamp $work/liberty_$corner.sdc

# ----------------------------------------------------------------------------
# Model, outline area and leakage
# ----------------------------------------------------------------------------

write_timing_model -library_name gauja_pfe_$corner -cell_name gauja_pfe $work/gauja_pfe_$corner.raw.lib

report_power -digits 6 > $work/power_$corner.rpt

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set area  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set handle [open $work/outline_$corner.txt w]
puts $handle [format "die_area_um2 %.4f" $area]
close $handle

# ----------------------------------------------------------------------------
# Clock to output, timed flat at each load of the model's tables
# ----------------------------------------------------------------------------

# write_timing_model writes one table an output arc, from the latest path
# only, so the earliest arrival at an output is not modelled (run model-5).
# The arcs are timed here on the flat block instead, at each load of the
# raw model's template, the latest and the earliest arrival and slew at
# each output from each clock edge at its port, and scripts/views_liberty.py
# writes the latest into the model and the earliest into its minimum model.
#
# OpenSTA reduces a net's parasitics once and keeps the port load that the
# net had then. common.sdc asks for clock arrivals after its own set_load, so
# a later set_load on an output is not seen below the load of that first
# reduction (a probe of e_req_valid gave the same arrival at 0, 5 and 10 fF).
# The parasitics are therefore read again after each set_load.
set raw [open $work/gauja_pfe_$corner.raw.lib]
set text [read $raw]
close $raw
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
          $text -> loads]} {
    puts "FAIL views: no output load template in $work/gauja_pfe_$corner.raw.lib"
    exit 1
}
set loads [lmap load [split $loads ,] { string trim $load }]

set_cmd_units -time ps -capacitance fF
unset_timing_derate
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    set_propagated_clock $clock
}
set_input_transition 0 [all_inputs]
set outputs [get_ports -filter "direction == output" *]

set handle [open $work/outputs_$corner.tsv w]
puts $handle [join {port clock edge side data load_fF arrival_ps slew_ps} \t]
set count 0
foreach load $loads {
    set_load $load $outputs
    read_spef $::env(VIEWS_SPEF)
    foreach clock [all_clocks] {
        foreach edge {rise fall} offset [$clock waveform] {
            foreach side {max min} {
                foreach data {rise fall} {
                    foreach end [find_timing_paths -${edge}_from $clock -${data}_to $outputs -unconstrained \
                                     -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                        set port [get_full_name [$end pin]]
                        set slew [get_property [get_ports $port] slew_${side}_${data}]
                        puts $handle [join [list $port [get_full_name $clock] $edge $side $data $load \
                                                 [format %.4f [expr {[$end data_arrival_time] * 1e12 - $offset * 1e12}]] \
                                                 [format %.4f $slew]] \t]
                        incr count
                    }
                }
            }
        }
    }
}
puts $handle end
close $handle
puts "views: $count clock-to-output figures at [llength $loads] loads in $work/outputs_$corner.tsv"

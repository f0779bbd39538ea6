yosys -import
source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set libs [kit_libs $synth_corner]

# READ
foreach lib $libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }
set blackboxes {}
foreach master $macro_masters { lappend blackboxes --blackboxed-module $master }
read_slang --threads 1 --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# COARSE
# Modules stay apart until after mapping, so that each one's cell count is its own.
synth -top $design -noabc -booth
yosys rename -wire -suffix _reg {t:$_*DFF*}

# The flow stitches the chains, so the tied scan outputs are left undriven here.
yosys cd $design
connect -unset scan_out
yosys cd ..

# FLOPS
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set flop_lib [lsearch -inline -glob $libs *SEQ_LVT_${synth_corner}_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
set logic_dont_use_args $dont_use_args
foreach pattern $synth_logic_dont_use { lappend logic_dont_use_args -dont_use $pattern }
abc -script $::env(FLOW_HOME)/scripts/$abc_script.script {*}$liberty_args {*}$logic_dont_use_args -constr $constraint_file -D $synth_period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# REPORTS
set hierarchy [tee -q -s result.string stat -top $design {*}$liberty_args]
set handle [open $report_dir/synth_hierarchy.txt w]
puts $handle $hierarchy
close $handle

# Cells of each module, its instances together and without their submodules.
set counts {}
foreach line [split $hierarchy "\n"] {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set module [lindex [split $module $] 0]
        dict incr counts $module,instances
    } elseif {[info exists module] && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> cells]} {
        dict incr counts $module,cells $cells
        unset module
    }
}
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-24s %9s %9s" module instances cells]
foreach key [lsort [dict keys $counts *,instances]] {
    set name [lindex [split $key ,] 0]
    puts $handle [format "%-24s %9d %9d" $name [dict get $counts $key] [dict get $counts $name,cells]]
}
close $handle

# FLAT NETLIST
flatten
opt_clean -purge
set check_log [tee -q -s result.string check -mapped]
set handle [open $report_dir/synth_check.txt w]
puts $handle $check_log
close $handle
set problems [lsearch -all -inline -regexp [split $check_log "\n"] "^Warning: (?!Wire $design\\.\\\\scan_out )"]
if {[llength $problems]} { error "synthesis check: [join $problems "\n"]" }
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

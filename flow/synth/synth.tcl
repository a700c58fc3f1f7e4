# ORFS synthesis with the ABC mapping spread over NUM_CORES

# The stock abc pass maps one module after another in a single thread, and that is four fifths of the
# run. This proc takes its place: each module is written out, mapped by a yosys of its own with the same
# arguments, and read back. The stock script's 'yosys -import' keeps a command that already exists.
proc abc {args} {
  set work $::env(OBJECTS_DIR)/abc
  file delete -force $work
  file mkdir $work

  # One design file a module
  set jobs {}
  set index 0
  foreach module [tee -q -s result.string select -list-mod *] {
    set stem $work/[incr index]
    yosys select -module $module
    yosys write_rtlil -selected $stem.il
    yosys select -clear
    set script [open $stem.ys w]
    puts $script "read_rtlil $stem.il"
    puts $script "abc $args"
    puts $script "write_rtlil $stem.mapped.il"
    close $script
    lappend jobs [list [file size $stem.il] $stem $module]
  }

  # Largest modules first
  set order [open $work/order.txt w]
  foreach job [lsort -integer -decreasing -index 0 $jobs] {
    puts $order [lindex $job 1]
  }
  close $order
  puts "abc: [llength $jobs] modules, $::env(NUM_CORES) at a time, logs in $work"
  exec -ignorestderr xargs -P $::env(NUM_CORES) -I % $::env(YOSYS_EXE) -q -l %.log -s %.ys < $work/order.txt

  # A module that did not come back stops the run.
  foreach job $jobs {
    lassign $job size stem module
    if {![file exists $stem.mapped.il]} {
      error "abc: no mapped netlist of $module, see $stem.log"
    }
    yosys read_rtlil -overwrite $stem.mapped.il
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl

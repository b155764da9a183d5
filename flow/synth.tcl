# Synthesis to ASAP7 at the SS corner
yosys -import

set build $::env(BUILD)
set lib_dir $::env(LIB_DIR)
file mkdir $build/lib

# Liberty, unpacked for ABC
proc unpacked {path} {
    global build
    if {[file extension $path] ne ".gz"} { return $path }
    set target $build/lib/[file rootname [file tail $path]]
    if {![file exists $target]} {
        set source [open $path rb]
        zlib push gunzip $source
        set sink [open $target wb]
        fcopy $source $sink
        close $source
        close $sink
    }
    return $target
}

set cell_libs {}
set seq_libs {}
foreach flavor $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set path [unpacked [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]] 0]]
        lappend cell_libs $path
        if {$group eq "SEQ"} { lappend seq_libs $path }
    }
}
set macro_libs {}
foreach macro $::env(MACRO_NAMES) {
    lappend macro_libs $lib_dir/$macro.lib
}

foreach path [concat $cell_libs $macro_libs] {
    read_liberty -lib $path
}

# Design, without its assertions
read_slang --ignore-assertions --top $::env(SYNTH_TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(SYNTH_TOP)

# Generic synthesis with parallel-prefix carries. Every array ends as flip-flops, so we skip
# memory_dff: it would fold the read pointer of a queue into its array's read port, and
# memory_map would build it again as a copy without a name, which the RTL comparison can't pair.
synth -top $::env(SYNTH_TOP) -flatten -nordff -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $::env(SYNTH_TOP) -flatten -noabc -run fine:check
opt -purge

# Registers keep the names of the signals they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# Mapping
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use
set liberty_args {}
foreach path $cell_libs {
    lappend liberty_args -liberty $path
}
abc -D $::env(SYNTH_DELAY_PS) {*}$liberty_args {*}$dont_use
opt_clean -purge

# Ties, buffers and netlist
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
setundef -zero
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge
check -assert -noinit

tee -o $build/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap path $macro_libs {list -liberty $path}]]
write_verilog -noexpr -noattr -nohex -nodec $build/rde.synth.v

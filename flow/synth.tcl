# Yosys synthesis of one level at the slow corner
yosys -import

set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set period $::env(SYNTH_PERIOD_PS)

# slow-corner cell views
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_*.lib] 0]

# The RTL instantiates the R flavour of the clock gate, so its view is read
# as a black box even when RVT is not among the mapping flavours.
set sram_libs [glob $::env(SRAM_LIB_DIR)/*.lib]
set box_libs [concat [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] $sram_libs]
foreach lib [lsort -unique [concat $cell_libs $box_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# cells kept out of mapping
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# elaborate
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $::env(NUM_THREADS) --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The front end hands a black box's local parameters to its instances,
# which no netlist reader downstream accepts, so they are removed.
foreach module $::env(BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# generic synthesis, hierarchy kept
synth -top $top -run :fine

# Small helpers are flattened into their units, so that every unit's count
# holds its own tables.
if {[llength $::env(FLATTEN_MODULES)]} {
  setattr -mod -set keep_hierarchy 1 *
  foreach module $::env(FLATTEN_MODULES) {
    setattr -mod -unset keep_hierarchy $module
  }
  flatten
}
synth -top $top -run fine:check

# Registers take the names of the wires that they drive, so that timing
# reports and chains read in RTL terms.
yosys rename -wire
opt -purge

# Flops. There is no adder map, because chains of FAx1 and HAxp5 are slow
# at this period.
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# logic, mapped for delay at the repair period
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D $period -script $::env(FLOW_DIR)/abc_speed.script {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# reports and netlist
tee -o $out/synth_check.txt check
check -assert -mapped
set stat_libs $abc_libs
foreach lib $sram_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/synth_stat.txt stat -top $top {*}$stat_libs
tee -q -o $out/synth_stat.json stat -json -top $top {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

yosys -import

set lib_dir $::env(LIB_DIR)
set out_dir $::env(STAGE_DIR)
set top plumbago_eq

# libraries at the slow corner
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# flops without a scan twin, and the platform's own exclusions
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFHQNx3* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the reader keeps the hierarchy, so that synthesis can map eq_late_select apart
read_slang --best-effort-hierarchy -D SYNTHESIS --ignore-assertions --top $top {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# a macro whose outputs are unread must fail later checks, not vanish
setattr -set keep 1 t:fakeram*

# the coarse steps of synth -flatten -nofsm: state machines keep their RTL encoding, so that the
# RTL comparison can pair their flops, and memories keep one word per RTL element (-nowiden), so
# that each register array maps to flops named after its elements; widened words merged pairs of
# elements under one name (read_mapper.gain_3[1] held elements 2 and 3), which the RTL comparison
# paired with the wrong elements. Flops at a memory's read port stay flops (-nordff): merged into the
# read ports of the lane tables behind combine.operand_load, they came back as unnamed flops with no
# partner in the RTL
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden -nordff
yosys opt_clean
# adders get a Sklansky prefix carry, since the default ripple chains set the accumulate and
# multiplier paths
synth -top $top -run fine: -noabc -extra-map +/choices/sklansky.v
chformal -remove
delete t:\$print

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops, RVT only
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# logic, all three Vt flavours at the core period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $::env(CLOCK_PERIOD_PS)

# the late-select levels were mapped apart from the logic around them; join them now
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

write_verilog -noexpr -nohex -nodec $out_dir/synth.v

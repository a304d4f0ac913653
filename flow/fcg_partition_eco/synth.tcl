# Rounding module on its own, mapped with the partition's synthesis settings

yosys -import
set liberty $::env(ROUND_LIBERTY)
set module fcg_round_saturate

read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_slang --top $module $::env(ROUND_RTL)
hierarchy -check -top $module

synth -flatten -top $module -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Mapping
set constraints [open $::env(ROUND_BUILD)/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

set dont_use {}
foreach cell $::env(ROUND_DONT_USE) {
  lappend dont_use -dont_use $cell
}
abc -script $::env(ROUND_ABC_SCRIPT) -liberty $liberty {*}$dont_use \
  -constr $::env(ROUND_BUILD)/abc.constr -D $::env(ROUND_ABC_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped
tee -o $::env(ROUND_BUILD)/1_round_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(ROUND_NETLIST)

# Equivalence of the netlist with the source
# The cells are read with their Liberty functions this time, so that the
# miter can compare gates against the RTL.
design -reset
read_slang --top $module $::env(ROUND_RTL)
yosys rename $module source
read_liberty -ignore_miss_func $liberty
read_verilog $::env(ROUND_NETLIST)
yosys rename $module mapped
flatten mapped
miter -equiv -flatten -make_assert source mapped miter
sat -verify -prove-asserts miter

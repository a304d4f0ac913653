# Abstract and timing model of the routed partition, one view a session

read_db $::env(PARTITION_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
# Sign-off takes the nominal extraction's capacitance times 1.12 at slow and
# 0.88 at fast, so each view reads its own copy of the SPEF.
set factor [dict get {slow 1.12 typ 1 fast 0.88} $::env(VIEW)]
set source [open $::env(VIEW_SPEF)]
set text [read $source]
close $source
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
  error "$::env(VIEW_SPEF) has no capacitance unit of 1 PF"
}
set spef [file rootname $::env(VIEW_OUT)].spef
set copy [open $spef w]
puts -nonewline $copy $text
close $copy
read_spef $spef

# The model carries the tree's insertion delay from the clk pin, which the
# top's tree balances against, and no latency ahead of the pin.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fcg_partition_$::env(VIEW) -cell_name fcg_partition $::env(VIEW_OUT)

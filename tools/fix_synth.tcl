# Synthesis of a metal fix with gatesyn onto the spare cells' masters alone.
# Words: output netlist, fix source, top module, platform folder, masters (one word, space separated).
lassign $argv out_file source top platform masters
set lib_dir $platform/lib/NLDM

set_thread_count 1

foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# Only what the spare clusters hold; a plain flop stands for the spare scan flop
set_dont_use *
unset_dont_use $masters
set_register_policy keep
set_design_rules -same_polarity

read_slang -top $top $source
synthesize
report_cell_usage -flat
write_netlist -flat $out_file

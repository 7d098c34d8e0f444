# Register correspondence of sra_fit and a mutant

set mutant_source $::env(MUTANT_SOURCE)
set unpaired_list [file join [file dirname $mutant_source] unpaired.txt]

# Read both designs with the clock gate model
yosys read_slang --top sra_fit --top sra_fit_mutant rtl/sra_fit.sv $mutant_source rtl/sra_clkgate.sv \
    formal/icg_model.sv
yosys chformal -remove
yosys proc
yosys flatten -nocleanup
yosys memory_map
yosys async2sync
yosys setundef -anyseq
yosys opt_clean

# Pair registers and signals by name
yosys equiv_make -blacklist $unpaired_list sra_fit sra_fit_mutant equiv
yosys hierarchy -top equiv
yosys opt_clean
yosys select -assert-count 12 o:*
set unpaired_file [open $unpaired_list]
foreach name [split [string trim [read $unpaired_file]] "\n"] {
    yosys select -assert-count 1 w:${name}_gold
    yosys select -assert-count 1 w:${name}_gate
}
close $unpaired_file

# Prove each pair from the pairs around it and one clock back
yosys equiv_simple -seq 1
yosys equiv_induct -seq 1
yosys equiv_status -assert

# Synthesis of the top with its units kept

# Group the cells into the modules of the RTL after optimizing across their
# borders, so that the counts stay close to the flat run. Name the rotators,
# because -across alone dissolves them into the substitution unit.
set_keep_hierarchy -all -across
set_keep_hierarchy rxe_subst_rotate

source tools/synth.tcl

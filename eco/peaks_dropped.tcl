# PEAKS_DROPPED
# Release 1.1 changes the next state of one register: bit 7 of the report
# word, which a sweep summary loads from the new flag.
set eco_name eco1
set eco_registers {u_report/word_data[7]}

# Its new cone decodes the candidate count, so the cone that the patched
# netlist gives must read every bit of the count register.
set eco_expected_leaves {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend eco_expected_leaves "u_report/sweep_candidates\[$bit\]"
}

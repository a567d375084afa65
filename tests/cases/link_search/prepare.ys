read -formal link_search.v link_search_reference.v link_search_equivalence.sv
prep -top link_search_equivalence

# Flops without an initial value start at 0 after the ECP5 global set/reset
setundef -undriven -init -zero

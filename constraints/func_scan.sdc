# scan data pins in functional use
# scan_en is held at 0 by case analysis and reaches every SCE pin through
# buffers only, so each scan flop takes D; OpenSTA does not carry the case
# value through the mux inside the cell and would time the chain links, which
# cross clock trees, as functional paths
set_false_path -to [get_pins */SCD]

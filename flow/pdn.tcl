# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and met4 straps, which stop at the srams
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

# met5 straps across the whole width are the block's supply pins; at 50 um
# a net, each sram ring takes about eight of them, since the srams' current
# reaches the grid only where a strap crosses a ring
add_pdn_stripe -grid core -layer met5 -width 3.2 -spacing 21.8 -pitch 50 -offset 12.5 -extend_to_boundary
add_pdn_connect -grid core -layers {met4 met5}

# srams, their met4 rings joined to the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

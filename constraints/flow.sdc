# Slaney-BNR flow constraints

# Time the functional mode with the test pins left free, so that the flow buffers their ports and nets and repairs
# the hold of the shift paths. Only the select of the test clock multiplexer is held, at its own pins.
set ::test_pins_free 1
# Name the file from the project root, since the flow reads a copy of this one from its results folder
source [file join $::env(PROJECT_DIR) constraints func.sdc]

# Give scan_en its shift-mode minimum delay, so that repair holds every SE pin against a change right after the
# clock edge. It gets no maximum here, because at the functional period its 15,000 loads across the die would
# dominate setup repair, while the shift mode gives it 8 ns.
set_input_delay {*}$core_side -min 0 [get_ports scan_en]

# Hold every data net to 32 loads in the flow's repair. Run r07's repair left a BUFx5 with 77 loads whose routed
# wires added 167 ps of slew at its far pins, which the placement estimate did not show.
set_max_fanout 32 [current_design]

# Slaney-BNR flow constraints

# Time the functional mode with the scan enable left free, so that the flow buffers its net and repairs the hold
# of the shift paths. The sign-off modes hold it by case analysis. The port itself gets no delay here, because at
# the functional period its 17,000 loads across the die would dominate repair, while in shift mode it has 10 ns.
set ::scan_enable_free 1
# Name the file from the project root, since the flow reads a copy of this one from its results folder
source [file join $::env(PROJECT_DIR) constraints func.sdc]

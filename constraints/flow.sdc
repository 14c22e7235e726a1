# Slaney-BNR flow constraints

# Time the functional mode with the scan enable left free, so that the flow buffers its net and repairs the hold
# of the shift paths. The sign-off modes hold it by case analysis.
set ::scan_enable_free 1
# Name the file from the project root, since the flow reads a copy of this one from its results folder
source [file join $::env(PROJECT_DIR) constraints func.sdc]

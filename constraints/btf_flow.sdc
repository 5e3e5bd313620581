# Gislaved-BTF implementation constraints

source $::env(BTF_ROOT)/constraints/btf_func.sdc

# Free the scan controls for implementation
# With scan_en and scan_mode timed, repair buffers the scan enable and reset bypass nets and later fixes their hold, and sign-off holds them by case analysis per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

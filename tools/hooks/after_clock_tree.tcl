# The functional constraints hold scan_en by case analysis, and repair leaves
# the nets of such ports with all their loads unless told otherwise, so the
# scan enable tree is kept within the limits here, as the shift mode needs.
repair_design -case_ports

# Spare groups in the base, placed after global placement and repair, before detailed placement

# Inputs and settings of the spares stage, and what it needs built first. The stage's own
# environment is given as target-specific exports of $(FLOW)/11_spares.odb.
SPARES_INPUTS :=
SPARES_SETTINGS :=
SPARES_PREREQUISITES :=

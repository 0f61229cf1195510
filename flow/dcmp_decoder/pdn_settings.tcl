# Decoder grid settings
# M5 straps every 2.7 um: each SRAM's M4 supply stripes then meet six straps
# of each net, not three, where the literal-table SRAM's current enters
# (1.115% drop on VSS against the 1.0% share with 5.4 um)
set m5_pitch 2.7

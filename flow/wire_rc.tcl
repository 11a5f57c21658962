# Wire parasitics for estimates

# platform layer and via values, used by the global-route estimate
source $platform/setRC.tcl

# Override the placement values, in kohm and pF per um of Steiner length. They are fitted to
# extraction of the routed pass 2 database over the nets clear of the SRAMs (runs/wire-model.rst).
# Nets whose pins straddle an SRAM route 1.5 times their Steiner length, which no single factor
# covers. The clock values reach only clock nets that drive no register.
set_wire_rc -signal -resistance 1.78E-03 -capacitance 1.83E-04
set_wire_rc -clock -resistance 1.56E-03 -capacitance 1.75E-04

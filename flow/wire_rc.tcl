# Wire parasitics for estimates

# platform layer and via values, used by the global-route estimate
source $platform/setRC.tcl

# Override the layer capacitance with values fitted to extraction of routed pass 15, per micron
# of routed length on each layer (runs/routed-rounds.rst). The platform's Metal5 value is
# less than half of what the kit's rules extract, and long nets run on Metal5, so the global-route
# estimate saw 0.12 pF on a 1.2 mm net that extracted at 0.23 pF.
set_layer_rc -layer Metal2 -capacitance 1.53E-04
set_layer_rc -layer Metal3 -capacitance 2.00E-04
set_layer_rc -layer Metal4 -capacitance 1.55E-04
set_layer_rc -layer Metal5 -capacitance 1.99E-04

# Override the placement values, in kohm and pF per um of Steiner length. They are fitted to
# extraction of the routed pass 2 database over the nets clear of the SRAMs (runs/wire-model.rst).
# Nets whose pins straddle an SRAM route 1.5 times their Steiner length, which no single factor
# covers. The clock values reach only clock nets that drive no register.
set_wire_rc -signal -resistance 1.78E-03 -capacitance 1.83E-04
set_wire_rc -clock -resistance 1.56E-03 -capacitance 1.75E-04

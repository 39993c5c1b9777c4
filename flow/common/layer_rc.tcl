# written by make rc-layer-values from the routed nets of chip_140b and sign-off's extraction at slow
# Layers and vias are sign-off's fit over 5969 signal nets, the layers' capacitance divided by 1.171, by
# which the global routes of the 1238 nets over 300 um load them more than their detailed routes. The wire
# values are sign-off's load of those nets over their placement estimate's length (6.8% short).
# A flow that reads this file leaves its wire layers empty (CHIP_WIRE_LAYERS), or Metal3's and
# Metal4's values replace the wire values below.
set_layer_rc -layer Metal2 -resistance 4.4263E-04 -capacitance 1.5894E-04
set_layer_rc -layer Metal3 -resistance 4.4202E-04 -capacitance 1.6601E-04
set_layer_rc -layer Metal4 -resistance 4.3987E-04 -capacitance 1.7864E-04
set_layer_rc -layer Metal5 -resistance 4.4059E-04 -capacitance 1.4392E-04
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_wire_rc -signal -resistance 1.0429E-03 -capacitance 2.1444E-04
set_wire_rc -clock -resistance 2.6406E-03 -capacitance 1.2987E-04

# hold is repaired on these estimates too, so the fast corner gets sign-off's fast capacitance,
# 0.786 of the slow one, to avoid reading its wires slow
if {[sta::find_corner fast] ne "NULL"} {
    set_layer_rc -corner fast -layer Metal2 -resistance 4.4263E-04 -capacitance 1.2488E-04
    set_layer_rc -corner fast -layer Metal3 -resistance 4.4202E-04 -capacitance 1.3044E-04
    set_layer_rc -corner fast -layer Metal4 -resistance 4.3987E-04 -capacitance 1.4036E-04
    set_layer_rc -corner fast -layer Metal5 -resistance 4.4059E-04 -capacitance 1.1308E-04
    set_wire_rc -corner fast -signal -resistance 1.0429E-03 -capacitance 1.6849E-04
    set_wire_rc -corner fast -clock -resistance 2.6406E-03 -capacitance 1.0204E-04
}

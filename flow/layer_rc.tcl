# Layer resistance and capacitance fitted to extraction
# Written by scripts/layer_rc.py --pair build/mrr_resolver/route.odb build/mrr_resolver/reports/route.spef --pair build/mrr_top/route.odb build/mrr_top/reports/route.spef
# from 46211 routed nets; do not edit.
# Resistance in kohm/um, capacitance in pF/um, sign-off's capacitance scale per corner.
set_layer_rc -corner slow -layer Metal2 -resistance 4.39830e-04 -capacitance 1.46974e-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.39993e-04 -capacitance 1.95695e-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.31643e-04 -capacitance 1.42357e-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.40212e-04 -capacitance 2.27430e-04
set_layer_rc -corner slow -layer TopMetal1 -resistance 5.48525e-06 -capacitance 5.53128e-05
set_layer_rc -corner slow -layer TopMetal2 -resistance 4.97159e-06 -capacitance 1.06000e-04
set_layer_rc -corner slow -via Via1 -resistance 2.00637e-02
set_layer_rc -corner slow -via Via2 -resistance 2.00861e-02
set_layer_rc -corner slow -via Via3 -resistance 2.00356e-02
set_layer_rc -corner slow -via Via4 -resistance 2.01142e-02
set_layer_rc -corner slow -via TopVia1 -resistance 4.64562e-03
set_layer_rc -corner slow -via TopVia2 -resistance 1.89553e-03
set_wire_rc -signal -corner slow -h_resistance 4.38407e-04 -h_capacitance 2.11170e-04 -v_resistance 4.31331e-04 -v_capacitance 1.44210e-04
set_wire_rc -clock -corner slow -h_resistance 4.38407e-04 -h_capacitance 2.11170e-04 -v_resistance 4.31331e-04 -v_capacitance 1.44210e-04
set_layer_rc -corner fast -layer Metal2 -resistance 4.39830e-04 -capacitance 1.15480e-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.39993e-04 -capacitance 1.53760e-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.31643e-04 -capacitance 1.11852e-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.40212e-04 -capacitance 1.78695e-04
set_layer_rc -corner fast -layer TopMetal1 -resistance 5.48525e-06 -capacitance 4.34600e-05
set_layer_rc -corner fast -layer TopMetal2 -resistance 4.97159e-06 -capacitance 8.32858e-05
set_layer_rc -corner fast -via Via1 -resistance 2.00637e-02
set_layer_rc -corner fast -via Via2 -resistance 2.00861e-02
set_layer_rc -corner fast -via Via3 -resistance 2.00356e-02
set_layer_rc -corner fast -via Via4 -resistance 2.01142e-02
set_layer_rc -corner fast -via TopVia1 -resistance 4.64562e-03
set_layer_rc -corner fast -via TopVia2 -resistance 1.89553e-03
set_wire_rc -signal -corner fast -h_resistance 4.38407e-04 -h_capacitance 1.65920e-04 -v_resistance 4.31331e-04 -v_capacitance 1.13308e-04
set_wire_rc -clock -corner fast -h_resistance 4.38407e-04 -h_capacitance 1.65920e-04 -v_resistance 4.31331e-04 -v_capacitance 1.13308e-04

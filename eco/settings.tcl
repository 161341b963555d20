# LAYERS OF THE ECO
# The patched nets are local, so M2 and M3 carry them and M4 to M9 keep their masks.
set eco_signal_layers M2-M3
set eco_layer_adjustments {M2 0.0 M3 0.0}

/^set_layer_rc -layer M4 /d

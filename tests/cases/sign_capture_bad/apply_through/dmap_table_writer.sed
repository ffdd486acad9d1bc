s/^      ctrl_sign <= /      ctrl_sign_held <= /
s/^  assign queue_pop = \(.*\)$/  assign queue_pop = \1\n\n  logic ctrl_sign_held;\n\n  assign ctrl_sign = apply_ctrl ? entry_data[1] : ctrl_sign_held;/

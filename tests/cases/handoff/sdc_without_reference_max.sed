# Hand-off SDC with the reference inputs' -max delay removed
/^set_input_delay -clock core_clk -max [-0-9.]* \$reference_in$/d

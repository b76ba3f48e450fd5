# Partition clock root

# Stand the root clock gate right behind the clk pin
place_beside_port u_root_gate.u_cell clk 0

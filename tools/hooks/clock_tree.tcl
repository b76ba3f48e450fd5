# Clock tree options of the router

# Bound the skew that the tree builder may spend on timing, and aim the clock pins' slew below the
# typical corner's 150 ps limit
set tree_options {-max_skew 0.2 -max_slew 0.15}

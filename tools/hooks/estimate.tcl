# Wire estimates from the extraction rules

# Let the router's estimates follow the extraction rules until the layer values are set again
set_extraction_rules_file $extraction_rules

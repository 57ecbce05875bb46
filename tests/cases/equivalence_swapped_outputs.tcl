# dac_data[0] and dac_data[1] driven from each other's nets.
set low [$block findBTerm {dac_data[0]}]
set high [$block findBTerm {dac_data[1]}]
set low_net [$low getNet]
set high_net [$high getNet]
$low disconnect
$high disconnect
$low connect $high_net
$high connect $low_net

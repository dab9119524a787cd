# Rawlins-CW configuration stepping settings

# Largest distance between spare clusters, in um. A square grid at this pitch
# leaves no point of the rows farther than 20 um from a cluster, because the
# half diagonal of 28 um is 19.8 um.
CONFIG_ECO_SPARE_PITCH = 28

# Farthest load, in um, of a flag's buffer tree at which the decode joins that
# tree. A decode farther from the tree gets a buffer of its own at the pin.
CONFIG_ECO_FLAG_TAP = 50

# Setup slack at SS, in ps, below which the change's lane ends are sized in place
CONFIG_ECO_SETUP_TARGET = 5

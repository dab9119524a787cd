# Rawlins-CW timing ECO settings

# Setup slack that the round aims for at SS, in ps. Sign-off read 3.9 ps
# less than the round's own report on the first rounds, so the aim leaves
# that much over the 5 ps kept in hand.
ECO_SETUP_MARGIN = 12

# Hold slack that the round keeps at each corner, in ps. The base meets hold
# at both corners, so the round mends only the ends that its own changes
# leave below this, and pads no end that already meets it.
ECO_HOLD_MARGIN = 0

# Routed setup slack at SS, in ps, at which the round stops, and the most
# passes of repair and routing that it may take
ECO_SETUP_TARGET = 9
ECO_PASSES = 3

# Settings of the metal-only change

# routing layers of the changed nets: V4 and above keep the release's masks
set eco(layers) M2-M4

# held wires around the changed pins (um)
set eco(window) 30

# Slack that the change must leave on the paths through its gates (ps), with the flow's extraction: the
# release targets (+25 setup, +5 hold) plus the 5 ps by which that extraction can read above sign-off's.
set eco(setup_margin) 30
set eco(hold_margin) 10

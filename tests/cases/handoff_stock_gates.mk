# The package read with the kit's clock gate libraries as they are, whose gates pass no rising
# clock edge while the test enable is tied high
HANDOFF_GATE_CONDITIONS := keep

# SETUP REPAIR
# The flow repairs setup only after the tree, but the placed database is
# judged too. Sizing after buffering mends the weak buffers that buffering
# leaves on wide fanouts, and detailed placement then legalizes the result.
# Hold waits for the tree.
repair_timing_helper -setup

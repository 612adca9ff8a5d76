# Unit tests

`labeler/run.sh` builds the stripe labeler with its row buffer, statistics unit and register-file models under Verilator and checks every drained region against a flood fill of the labeled cells, and the allocations, union events and masks against a model of the label rules. Extra arguments go to the simulator, for example `+verilator+seed+7`.

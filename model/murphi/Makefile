# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
export MODEL_BUILD MODEL_THREADS MODEL_TIMEOUT

MODEL_RUN := $(MODEL_DIR)/run_model.sh
MESSAGE_MODEL := $(MODEL_DIR)/spp_message.m
PIPELINE_MODEL := $(MODEL_DIR)/spp_pipeline.m
MESSAGE_RESETS := -e 's/PEER_RESET: false/PEER_RESET: true/' \
                  -e 's/CORE_RESET: false/CORE_RESET: true/' \
                  -e 's/DATA_TAGS: false/DATA_TAGS: true/'
# Every pipeline run but the stall run returns column credits in time, so no
# cycle waits for a credit. Each run checks one bound and gives tile 0 one
# packet at a time or sends two-flit packets only, to stay under five minutes.
# The stall run also gives tile 1 one packet at a time and the switch core a
# depth of one for the same reason, which makes the stall bound 6.
PIPELINE_TWO_FLITS := -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 1/' -e 's/ONE_FLIT_LAST: 2/ONE_FLIT_LAST: 0/'
PIPELINE_TILE_0_ONE_PACKET := -e 's/TILE_0_ONE_PACKET: false/TILE_0_ONE_PACKET: true/'
PIPELINE_CREDITS_IN_TIME := -e 's/CREDIT_LOOP: true/CREDIT_LOOP: false/' -e 's/STALL_BOUND: 5/STALL_BOUND: 1/'
PIPELINE_WAIT := -e 's/REPEAT_CHECK: true/REPEAT_CHECK: false/' -e 's/PACKET_CHECK: true/PACKET_CHECK: false/' \
                 $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS)
PIPELINE_REPEAT := -e 's/WAIT_CHECK: true/WAIT_CHECK: false/' -e 's/PACKET_CHECK: true/PACKET_CHECK: false/' \
                   $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS)
PIPELINE_STALL := -e 's/WAIT_CHECK: true/WAIT_CHECK: false/' -e 's/REPEAT_CHECK: true/REPEAT_CHECK: false/' \
                  -e 's/PACKET_CHECK: true/PACKET_CHECK: false/' $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS) \
                  -e 's/TILE_1_ONE_PACKET: false/TILE_1_ONE_PACKET: true/' \
                  -e 's/CORE_DEPTH: 2/CORE_DEPTH: 1/' -e 's/STALL_BOUND: 5/STALL_BOUND: 6/'
PIPELINE_PACKETS := -e 's/WAIT_CHECK: true/WAIT_CHECK: false/' -e 's/REPEAT_CHECK: true/REPEAT_CHECK: false/' \
                    $(PIPELINE_CREDITS_IN_TIME)
PIPELINE_ONE_FLIT_TILE_1 := $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) \
                            -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 1/' -e 's/ONE_FLIT_LAST: 2/ONE_FLIT_LAST: 1/'
PIPELINE_ONE_FLIT_TILE_2 := $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 2/'
PIPELINE_ARRIVAL := $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS) \
                    -e 's/WAIT_FROM_ARRIVAL: false/WAIT_FROM_ARRIVAL: true/' \
                    -e 's/WAITING_PACKET_BOUND: 1/WAITING_PACKET_BOUND: 2/' \
                    -e 's/SERVED_PACKET_BOUND: 2/SERVED_PACKET_BOUND: 3/'
PIPELINE_TURN := $(PIPELINE_PACKETS) $(PIPELINE_TWO_FLITS)
PIPELINE_WITHOUT_SERVED_SETS := -e 's/SERVED_SETS: true/SERVED_SETS: false/'

PASSING_RUNS := message_two_tiles message_resets_one_tile message_resets_one_vc pipeline_wait pipeline_repeat \
                pipeline_stall pipeline_packets_tile_1 pipeline_packets_tile_2 pipeline_packets_turn \
                pipeline_packets_arrival
FAILING_RUNS := message_lock_by_tile message_core_full_credits pipeline_earlier_rules pipeline_without_hold \
                pipeline_one_repeat pipeline_short_stall pipeline_without_served_sets \
                pipeline_arrival_without_served_sets pipeline_one_served_packet

.PHONY: model model-counterexamples model-setup $(PASSING_RUNS) $(FAILING_RUNS)

model: $(PASSING_RUNS)

# Each rule variant must fail with its own counterexample
model-counterexamples: $(FAILING_RUNS)

message_two_tiles:
	$(MODEL_RUN) $@ $(MESSAGE_MODEL) pass

message_resets_one_tile:
	$(MODEL_RUN) $@ $(MESSAGE_MODEL) pass $(MESSAGE_RESETS) -e 's/TILE_COUNT: 2/TILE_COUNT: 1/'

message_resets_one_vc:
	$(MODEL_RUN) $@ $(MESSAGE_MODEL) pass $(MESSAGE_RESETS) -e 's/VC_COUNT: 2/VC_COUNT: 1/'

pipeline_wait:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_WAIT) $(PIPELINE_CREDITS_IN_TIME)

pipeline_repeat:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_REPEAT) $(PIPELINE_CREDITS_IN_TIME)

pipeline_stall:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_STALL)

pipeline_packets_tile_1:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ONE_FLIT_TILE_1)

pipeline_packets_tile_2:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ONE_FLIT_TILE_2)

pipeline_packets_turn:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_TURN)

pipeline_packets_arrival:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ARRIVAL)

message_lock_by_tile:
	$(MODEL_RUN) $@ $(MESSAGE_MODEL) "two packets interleaved" \
	  -e 's/LOCK_KEEPS_INPUT_VC: true/LOCK_KEEPS_INPUT_VC: false/'

message_core_full_credits:
	$(MODEL_RUN) $@ $(MESSAGE_MODEL) "column credits conserved" \
	  $(MESSAGE_RESETS) -e 's/TILE_COUNT: 2/TILE_COUNT: 1/' \
	  -e 's/CORE_RETURNS_FREE_ENTRIES: true/CORE_RETURNS_FREE_ENTRIES: false/'

# The earlier rules also stall longer, because xb_ready lags the grant by a cycle
pipeline_earlier_rules:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "tile 0 passed too often" $(PIPELINE_WAIT) \
	  -e 's/EARLIER_RULES: false/EARLIER_RULES: true/' -e 's/STALL_BOUND: 5/STALL_BOUND: 12/'

pipeline_without_hold:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "tile 0 passed too often" $(PIPELINE_WAIT) $(PIPELINE_CREDITS_IN_TIME) \
	  -e 's/REFUSED_HOLD: true/REFUSED_HOLD: false/' -e 's/REFUSAL_LIMIT: 3/REFUSAL_LIMIT: 1/'

pipeline_one_repeat:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too often" $(PIPELINE_REPEAT) \
	  -e 's/REPEAT_BOUND: 2/REPEAT_BOUND: 1/'

pipeline_short_stall:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "no grant for too long" $(PIPELINE_REPEAT) \
	  -e 's/STALL_BOUND: 5/STALL_BOUND: 4/'

pipeline_without_served_sets:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "passed tile 0 too often from the waiting set" \
	  $(PIPELINE_ONE_FLIT_TILE_2) $(PIPELINE_WITHOUT_SERVED_SETS)

pipeline_arrival_without_served_sets:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "passed tile 0 too often from the waiting set" \
	  $(PIPELINE_ARRIVAL) $(PIPELINE_WITHOUT_SERVED_SETS)

pipeline_one_served_packet:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "passed tile 0 too often from the served set" \
	  $(PIPELINE_ONE_FLIT_TILE_1) -e 's/SERVED_PACKET_BOUND: 2/SERVED_PACKET_BOUND: 1/'

model-setup:
	apt-get install -y rumur

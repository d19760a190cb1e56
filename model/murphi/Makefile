# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
export MODEL_BUILD MODEL_THREADS MODEL_TIMEOUT

MODEL_RUN := $(MODEL_DIR)/run_model.sh
MESSAGE_MODEL := $(MODEL_DIR)/spp_message.m
PIPELINE_MODEL := $(MODEL_DIR)/spp_pipeline.m
MESSAGE_RESETS := -e 's/PEER_RESET: false/PEER_RESET: true/' \
                  -e 's/CORE_RESET: false/CORE_RESET: true/' \
                  -e 's/DATA_TAGS: false/DATA_TAGS: true/'
# Every pipeline run but the stall runs returns column credits in time, so no
# cycle waits for a credit. Each run checks one bound and is cut down in its
# own way to finish within the ten-minute time-out: tile 0 holds one packet at a time, or
# packets have two flits, or there is one output VC. The stall runs also give
# tile 1 one packet at a time. The own-VC run has two tiles of three input VCs.
pipeline_check = -e 's/$(1)_CHECK: false/$(1)_CHECK: true/'
pipeline_stall_bound = -e 's/STALL_BOUND: 5/STALL_BOUND: $(1)/'
PIPELINE_TWO_FLITS := -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 1/' -e 's/ONE_FLIT_LAST: 2/ONE_FLIT_LAST: 0/'
PIPELINE_TILE_0_ONE_PACKET := -e 's/TILE_0_ONE_PACKET: false/TILE_0_ONE_PACKET: true/'
PIPELINE_CREDITS_IN_TIME := -e 's/CREDIT_LOOP: true/CREDIT_LOOP: false/'
PIPELINE_ONE_OUTPUT_VC := -e 's/OUTPUT_VC_COUNT: 2/OUTPUT_VC_COUNT: 1/' $(PIPELINE_CREDITS_IN_TIME) \
                          $(call pipeline_stall_bound,1)
PIPELINE_TWO_TILES := -e 's/TILE_COUNT: 3/TILE_COUNT: 2/'

PIPELINE_WAIT := $(call pipeline_check,WAIT) $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS)
PIPELINE_REPEAT := $(call pipeline_check,REPEAT) $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS)
PIPELINE_STALL := $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS) \
                  -e 's/TILE_1_ONE_PACKET: false/TILE_1_ONE_PACKET: true/'
PIPELINE_PACKETS := $(call pipeline_check,PACKET) $(PIPELINE_CREDITS_IN_TIME)
PIPELINE_ONE_FLIT_TILE_1 := $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) $(call pipeline_stall_bound,3) \
                            -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 1/' -e 's/ONE_FLIT_LAST: 2/ONE_FLIT_LAST: 1/'
PIPELINE_ONE_FLIT_TILE_2 := $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) $(call pipeline_stall_bound,3) \
                            -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 2/'
PIPELINE_ARRIVAL := $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) $(PIPELINE_TWO_FLITS) \
                    $(call pipeline_stall_bound,2) -e 's/WAIT_FROM_ARRIVAL: false/WAIT_FROM_ARRIVAL: true/'
PIPELINE_ARRIVAL_BOUND := -e 's/PACKET_BOUND: 1/PACKET_BOUND: 2/'
PIPELINE_TURN := $(PIPELINE_PACKETS) $(PIPELINE_TWO_FLITS) $(call pipeline_stall_bound,2)
PIPELINE_ALTERNATION := $(call pipeline_check,ALTERNATION) $(PIPELINE_ONE_OUTPUT_VC)
# Two or three tiles stream one-flit packets on one VC each to one output VC,
# two tiles at least four grants in every five cycles and three tiles three
# in every four
PIPELINE_STREAM := -e 's/STREAM: false/STREAM: true/' $(call pipeline_check,RATE) $(call pipeline_check,ALTERNATION) \
                   $(PIPELINE_ONE_OUTPUT_VC) -e 's/^  VC_COUNT: 2/  VC_COUNT: 1/'
# Tile 0's three VCs never all wait for one output VC, so one goes to one
# output VC and two to the other.
PIPELINE_OWN_VC := $(call pipeline_check,OWN_VC) $(PIPELINE_TWO_TILES) $(PIPELINE_TWO_FLITS) \
                   $(PIPELINE_CREDITS_IN_TIME) $(call pipeline_stall_bound,2) \
                   -e 's/^  VC_COUNT: 2/  VC_COUNT: 3/' -e 's/TILE_0_SPLIT: false/TILE_0_SPLIT: true/'

# Waiting sets without age order, served sets, the hold and the VC pointer
PIPELINE_SERVED_SET_RULES := -e 's/AGE_ORDER: true/AGE_ORDER: false/' \
                             -e 's/OLDEST_VC_FIRST: true/OLDEST_VC_FIRST: false/'
PIPELINE_WITHOUT_SERVED_SETS := $(PIPELINE_SERVED_SET_RULES) -e 's/SERVED_SETS: true/SERVED_SETS: false/'
# The VC pointer depends on the order of the VCs, which a scalarset does not keep
PIPELINE_VC_POINTER := -e 's/OLDEST_VC_FIRST: true/OLDEST_VC_FIRST: false/' \
                       -e 's/InputVc: scalarset(VC_COUNT);/InputVc: 0..VC_COUNT - 1;/'

PASSING_RUNS := message_two_tiles message_resets_one_tile message_resets_one_vc pipeline_wait pipeline_repeat \
                pipeline_stall pipeline_stall_depth_two pipeline_packets_tile_1 pipeline_packets_tile_2 \
                pipeline_packets_turn pipeline_packets_arrival pipeline_packets_one_vc_two_tiles \
                pipeline_packets_one_vc pipeline_alternation pipeline_own_vc pipeline_served_set_wait \
                pipeline_stream_two_tiles pipeline_stream_three_tiles
FAILING_RUNS := message_lock_by_tile message_core_full_credits pipeline_earlier_rules pipeline_without_hold \
                pipeline_one_repeat pipeline_short_stall pipeline_short_stall_in_time \
                pipeline_without_served_sets pipeline_arrival_without_served_sets pipeline_short_arrival \
                pipeline_served_set_packets pipeline_served_set_alternation pipeline_vc_pointer \
                pipeline_stream_without_turns pipeline_short_wait pipeline_turn_without_hold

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
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_WAIT) $(PIPELINE_CREDITS_IN_TIME) $(call pipeline_stall_bound,2)

pipeline_repeat:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_REPEAT) $(PIPELINE_CREDITS_IN_TIME) $(call pipeline_stall_bound,2)

pipeline_stall:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_STALL) -e 's/CORE_DEPTH: 2/CORE_DEPTH: 1/' \
	  $(call pipeline_stall_bound,6)

pipeline_stall_depth_two:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_STALL)

pipeline_packets_tile_1:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ONE_FLIT_TILE_1)

pipeline_packets_tile_2:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ONE_FLIT_TILE_2)

pipeline_packets_turn:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_TURN)

pipeline_packets_arrival:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ARRIVAL) $(PIPELINE_ARRIVAL_BOUND)

pipeline_packets_one_vc_two_tiles:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_PACKETS) $(PIPELINE_ONE_OUTPUT_VC) $(PIPELINE_TWO_TILES)

pipeline_packets_one_vc:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_PACKETS) $(PIPELINE_ONE_OUTPUT_VC)

pipeline_alternation:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_ALTERNATION)

pipeline_own_vc:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_OWN_VC)

pipeline_stream_two_tiles:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_STREAM) $(PIPELINE_TWO_TILES) -e 's/RATE_WINDOW: 4/RATE_WINDOW: 5/'

pipeline_stream_three_tiles:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_STREAM)

# The served-set rules meet a wait bound of 4, which the two variants below do not
pipeline_served_set_wait:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) pass $(PIPELINE_WAIT) $(PIPELINE_CREDITS_IN_TIME) $(PIPELINE_SERVED_SET_RULES) \
	  -e 's/WAIT_BOUND: 3/WAIT_BOUND: 4/' $(call pipeline_stall_bound,1)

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
	  -e 's/EARLIER_RULES: false/EARLIER_RULES: true/' -e 's/OLDEST_VC_FIRST: true/OLDEST_VC_FIRST: false/' \
	  -e 's/WAIT_BOUND: 3/WAIT_BOUND: 4/' $(call pipeline_stall_bound,12)

pipeline_without_hold:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "tile 0 passed too often" $(PIPELINE_WAIT) $(PIPELINE_CREDITS_IN_TIME) \
	  $(PIPELINE_SERVED_SET_RULES) -e 's/REFUSED_HOLD: true/REFUSED_HOLD: false/' \
	  -e 's/REFUSAL_LIMIT: 3/REFUSAL_LIMIT: 1/' -e 's/WAIT_BOUND: 3/WAIT_BOUND: 4/'

pipeline_one_repeat:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too often" $(PIPELINE_REPEAT) \
	  -e 's/REPEAT_BOUND: 2/REPEAT_BOUND: 1/'

pipeline_short_stall:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "no grant for too long" $(PIPELINE_STALL) $(call pipeline_stall_bound,4)

pipeline_short_stall_in_time:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "no grant for too long" $(PIPELINE_PACKETS) $(PIPELINE_TILE_0_ONE_PACKET) \
	  -e 's/ONE_FLIT_FIRST: 0/ONE_FLIT_FIRST: 1/' -e 's/ONE_FLIT_LAST: 2/ONE_FLIT_LAST: 1/' \
	  $(call pipeline_stall_bound,2)

pipeline_without_served_sets:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too many packets" \
	  $(PIPELINE_ONE_FLIT_TILE_2) $(PIPELINE_WITHOUT_SERVED_SETS)

pipeline_arrival_without_served_sets:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too many packets" \
	  $(PIPELINE_ARRIVAL) $(PIPELINE_ARRIVAL_BOUND) $(PIPELINE_WITHOUT_SERVED_SETS)

pipeline_short_arrival:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too many packets" $(PIPELINE_ARRIVAL)

pipeline_served_set_packets:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too many packets" \
	  $(PIPELINE_ONE_FLIT_TILE_1) $(PIPELINE_SERVED_SET_RULES)

pipeline_served_set_alternation:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "two heads in a row" $(PIPELINE_ALTERNATION) $(PIPELINE_SERVED_SET_RULES)

# A tile whose turn comes while the packet ahead still has a flit to go is
# refused once, so two grants of another tile fall within its wait
pipeline_short_wait:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "tile 0 passed too often" $(PIPELINE_WAIT) $(PIPELINE_CREDITS_IN_TIME) \
	  $(call pipeline_stall_bound,2) -e 's/WAIT_BOUND: 3/WAIT_BOUND: 2/'

# Without the hold, the next tile takes the output VC in the ignored cycle of a
# head winner that lost the channel
pipeline_turn_without_hold:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "another tile granted too many packets" \
	  $(PIPELINE_ONE_FLIT_TILE_1) -e 's/TURN_HOLD: true/TURN_HOLD: false/'

# Release 1.6's rules grant a streaming tile's head only in every other cycle
pipeline_stream_without_turns:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "two cycles without a grant in too short a window" \
	  $(PIPELINE_STREAM) $(PIPELINE_TWO_TILES) -e 's/RATE_WINDOW: 4/RATE_WINDOW: 5/' -e 's/TURNS: true/TURNS: false/'

pipeline_vc_pointer:
	$(MODEL_RUN) $@ $(PIPELINE_MODEL) "input VC passed too often" $(PIPELINE_OWN_VC) $(PIPELINE_VC_POINTER)

model-setup:
	apt-get install -y rumur

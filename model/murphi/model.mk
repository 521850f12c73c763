# ----------------------------------------------------------------------------
# model.mk : protocol model checks and their negative variants
# ----------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_RUN     := MODEL_BUILD=build/model MODEL_THREADS=8 MODEL_LIMIT=300 sh $(MODEL_DIR)/run.sh

# One thread, so that the first violation found, and its trace, repeat exactly
MODEL_NEG_RUN := MODEL_BUILD=build/model MODEL_THREADS=1 MODEL_LIMIT=300 sh $(MODEL_DIR)/run.sh
PIPELINE_M    := $(MODEL_DIR)/pipeline.m
HANDSHAKE_M   := $(MODEL_DIR)/handshake.m

.PHONY: model model-pipeline model-handshake model-neg model-assumption-off

model: model-pipeline model-handshake

model-pipeline:
	$(MODEL_RUN) pipeline $(PIPELINE_M) pass

model-handshake:
	$(MODEL_RUN) handshake $(HANDSHAKE_M) pass

# clk at most three times pclk breaks the restart after presetn
model-assumption-off:
	$(MODEL_NEG_RUN) handshake-ratio3 $(HANDSHAKE_M) "bridge sampled read data while it changed" CLOCK_RATIO=3

# every variant must fail, on the property named
model-neg: model-assumption-off
	$(MODEL_NEG_RUN) pipeline-window3 $(PIPELINE_M) "read-during-write data reached a result" WINDOW=3
	$(MODEL_NEG_RUN) pipeline-oldest-first $(PIPELINE_M) "update did not see the last write" YOUNGEST_FIRST=false
	$(MODEL_NEG_RUN) pipeline-keep-check $(PIPELINE_M) "stored bit error counted twice" DISCARD_ON_HIT=false
	$(MODEL_NEG_RUN) pipeline-bypass-flag $(PIPELINE_M) "poison cleared without a reset write" BYPASS_POISON=false
	$(MODEL_NEG_RUN) pipeline-refill-read $(PIPELINE_M) "refill profile taken from an uncorrectable read" REFILL_K1_OPERAND=false
	$(MODEL_NEG_RUN) pipeline-refill-reset $(PIPELINE_M) "refill stamp not taken from the reset value" REFILL_K1_RESET=false
	$(MODEL_NEG_RUN) pipeline-stu-reset $(PIPELINE_M) "entry reset atomic across tables" STU_RESET_DELAY=0
	$(MODEL_NEG_RUN) pipeline-reset-keeps-result $(PIPELINE_M) "result returned for a slot lost at reset" RESET_CLEARS_R=false
	$(MODEL_NEG_RUN) handshake-ratio0 $(HANDSHAKE_M) "core sampled the holding registers while they changed" CLOCK_RATIO=0
	$(MODEL_NEG_RUN) handshake-short-reset $(HANDSHAKE_M) "bridge sampled read data while it changed" RESET_PCLK_EDGES=2
	$(MODEL_NEG_RUN) handshake-load-ack-high $(HANDSHAKE_M) "bridge sampled read data while it changed" LOAD_WHEN_ACK_LOW=false
	$(MODEL_NEG_RUN) handshake-no-seen-low $(HANDSHAKE_M) "transfer performed twice" CORE_WAITS_SEEN_LOW=false
	$(MODEL_NEG_RUN) handshake-rdata-reset $(HANDSHAKE_M) "completed transfer returned another access's read data" RDATA_HAS_RESET=true
	$(MODEL_NEG_RUN) handshake-no-abort $(HANDSHAKE_M) "every transfer completes once resets stop" ABORT_WHEN_NOT_READY=false

# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff

# Copy the views for chip integration from the final databases, the sign-off runs and flat timing
.PHONY: handoff
handoff: $(lane_stamps)/final.done $(lane_stamps)/abstract.done $(top_stamps)/final.done
	scripts/handoff.sh $(BUILD) $(HANDOFF_DIR)

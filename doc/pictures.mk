# Layout pictures for the documents. Each level's newest stage is drawn again by the flow's
# picture script into build/pictures/LEVEL and scaled down into doc/pictures/, so the pictures
# follow the committed script and not whatever the flow drew at its last run. The top also
# gets a picture of its power grid above M6 (hitbuf_grid.png). With GRADE=1200 or DERIVATIVE=r32
# the grade's or derivative's own levels are drawn, into names that end in _1200 or _r32.

PICTURE_LEVELS = $(filter $(FLOW_LEVELS),hitbuf hitbuf_bank hitbuf_anyhit)
PICTURE_STAGES = finish route global_route cts place floorplan
PICTURE_WIDTH = 720
PICTURE_DIR = $(BUILD)/pictures$(flow_suffix)

# without time stamps, so a picture drawn again from the same layout is the same file
PICTURE_OPTIONS = -define png:exclude-chunks=date,time

.PHONY: pictures
pictures:
	mkdir -p doc/pictures $(PICTURE_DIR)
	@for level in $(PICTURE_LEVELS); do \
	  stage=""; \
	  for candidate in $(PICTURE_STAGES); do \
	    if [ -z "$$stage" ] && [ -e $(FLOW_DIR)/$$level/$$candidate.def ]; then stage=$$candidate; fi; \
	  done; \
	  if [ -z "$$stage" ]; then echo "no layout of $$level"; exit 1; fi; \
	  echo "$$level: $(FLOW_DIR)/$$level/$$stage.def"; \
	  rm -rf $(PICTURE_DIR)/$$level; \
	  LEVEL=$$level STAGE=$$stage RESULTS=$(FLOW_DIR)/$$level PICTURES=$(PICTURE_DIR)/$$level \
	    FLOW_DIR=$(FLOW_DIR) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) RELEASE_FLOW_DIR=$(RELEASE_FLOW_DIR) \
	    $(FLOW_PIN) env $(PICTURE_RUN) flow/common/picture.tcl > $(PICTURE_DIR)/$$level.log 2>&1 || \
	    { echo "picture of $$level failed: $(PICTURE_DIR)/$$level.log"; exit 1; }; \
	  convert $(PICTURE_DIR)/$$level/$$stage.png -resize $(PICTURE_WIDTH)x -colors 64 $(PICTURE_OPTIONS) doc/pictures/$${level}$(flow_suffix).png; \
	  if [ -e $(PICTURE_DIR)/$$level/$${stage}_grid.png ]; then \
	    convert $(PICTURE_DIR)/$$level/$${stage}_grid.png -resize $(PICTURE_WIDTH)x -colors 64 $(PICTURE_OPTIONS) doc/pictures/$${level}$(flow_suffix)_grid.png; \
	  fi; \
	done

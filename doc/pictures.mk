# Layout pictures for the documents: each level's newest stage picture,
# scaled down. The pictures in doc/pictures/ are made by this target.

PICTURE_STAGES = finish route global_route cts place floorplan
PICTURE_WIDTH = 720

.PHONY: pictures
pictures:
	mkdir -p doc/pictures
	@for level in hitbuf hitbuf_bank hitbuf_anyhit; do \
	  source=""; \
	  for stage in $(PICTURE_STAGES); do \
	    candidate=$(BUILD)/flow/$$level/pictures/$$stage.png; \
	    if [ -z "$$source" ] && [ -e $$candidate ]; then source=$$candidate; fi; \
	  done; \
	  if [ -z "$$source" ]; then echo "no picture of $$level"; exit 1; fi; \
	  echo "$$level: $$source"; \
	  convert "$$source" -resize $(PICTURE_WIDTH)x -colors 64 doc/pictures/$$level.png; \
	done

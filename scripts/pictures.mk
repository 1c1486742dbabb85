# Pictures of the final layouts for the README and the run records, included by the root Makefile

PICTURE_DIR ?= build/pictures
PICTURE_TOP_DEF ?= build/atu_top/final/atu_top.def
PICTURE_RUN ?=
PICTURE := $(PYTHON_EXE) scripts/floorplan_png.py
PICTURE_TITLE = final layout$(if $(PICTURE_RUN), of run $(PICTURE_RUN)) (routing not drawn)

.PHONY: pictures test-pictures

# Both are drawn again on every call, from the final views in build/ (make pictures PICTURE_RUN=T14).
pictures:
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE) --def $(PART_FINAL)/$(PART).def --title "$(PART) $(PICTURE_TITLE)" --png $(PICTURE_DIR)/$(PART).png
	$(PICTURE) --def $(PICTURE_TOP_DEF) --part-def $(PART_FINAL)/$(PART).def --part-lef $(PART_FINAL)/$(PART).lef \
	  --title "atu_top $(PICTURE_TITLE)" --png $(PICTURE_DIR)/atu_top.png

# The script must refuse a DEF cut off before its end and a missing file.
test-pictures: CHECKS_BUILD = $(PICTURE_DIR)
test-pictures:
	@mkdir -p $(CHECKS_BUILD)/test
	$(call checks_expect_reject,picture_truncated,$(PICTURE) --def tests/cases/bad_picture_truncated.def \
	  --title bad --png $(CHECKS_BUILD)/test/picture_truncated.png,ends before END DESIGN)
	$(call checks_expect_reject,picture_missing,$(PICTURE) --def $(CHECKS_BUILD)/test/missing_atu_part.def \
	  --title bad --png $(CHECKS_BUILD)/test/picture_missing.png,missing input $(CHECKS_BUILD)/test/missing_atu_part.def)

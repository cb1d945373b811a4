# README picture

PICTURE_DB ?= build/wl_top/final.odb
PICTURE_RUN ?= top back end 5
PICTURE_PNG := runs/pictures/wl_top_readme.png

.PHONY: readme-picture

# Draw the routed top with its marks
# The database is not a prerequisite, so that this target never starts a flow stage.
readme-picture:
	@mkdir -p build/picture_work
	/usr/bin/time -f "readme-picture: %e s, %M kB" $(PYTHON_EXE) scripts/readme_picture.py $(PICTURE_DB) \
	  --run "$(PICTURE_RUN)" --output $(PICTURE_PNG) --work build/picture_work

# FUNCTION PICTURE
# runs/dgr_top_function.png: the top's cells and macros coloured by unit, drawn from a routed database
# of the top. The database is not rebuilt here, so that the picture never starts a route.
FUNCTION_PICTURE_DB ?= build/dgr_top/5_route.odb

function-picture:
	@test -f $(FUNCTION_PICTURE_DB) || { echo "function-picture: $(FUNCTION_PICTURE_DB) is missing (make top-route)"; exit 1; }
	PICTURE_DB=$(FUNCTION_PICTURE_DB) PICTURE_PNG=runs/dgr_top_function.png PICTURE_WIDTH=600 \
	  openroad -python -exit -no_init -threads 2 flow/report/function_picture.py

.PHONY: function-picture

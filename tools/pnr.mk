# ==============================================================================
# pnr.mk : place-and-route tool for the layout flow
# ==============================================================================

# laypnr takes OpenROAD's command line and Tcl, so the flow runs it in
# OpenROAD's place. It cannot read OpenROAD's .odb, nor draw: pictures go
# through DEF and openroad.
export OPENROAD_EXE ?= /usr/local/bin/laypnr

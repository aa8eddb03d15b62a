# Tool command lines of the hand-off views

# Threads of every views session, held to as many cores
VIEWS_THREADS := 2
VIEWS_CORES ?= 0-1
views_pinned = taskset -c $(VIEWS_CORES)

# Session on the final database: $(1) is the script, $(2) its log
views_layout_command = $(views_pinned) laypnr -threads $(VIEWS_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# OpenROAD and OpenSTA sessions that read the views back: $(1) is the script, $(2) its log
views_openroad_command = $(views_pinned) openroad -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1
views_sta_command = $(views_pinned) sta -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1

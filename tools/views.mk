# The hand-off views and their check run on 4 threads. This file stays out of tools.mk, whose content
# starts the synthesis stage again when it changes.
LAYOUT_VIEWS := laypnr -exit -no_init -threads 4

# Port and repair buffers join the supply nets here, before anything reads the
# placed database.
global_connect

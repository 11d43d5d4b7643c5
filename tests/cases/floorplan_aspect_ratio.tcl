# The settings ask for a core 1.2 times taller than wide.
set aspect_ratio 1.2

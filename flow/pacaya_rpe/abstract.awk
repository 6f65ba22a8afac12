# the slice routes nothing on TopMetal1, where it has only its supply straps, and those are pins. its
# wires reach the outline on the lower layers, closer than the abstract's bounding boxes say, so
# every lower obstruction covers the whole outline.
/^  SIZE/ { width = $2; height = $4 }
/^  OBS/ { obstruction = 1 }
/^  END$/ { obstruction = 0 }
obstruction && /LAYER/ { skip = ($2 == "TopMetal1") }
obstruction && skip { next }
obstruction && /RECT/ { printf "     RECT  0 0 %s %s ;\n", width, height; next }
{ print }

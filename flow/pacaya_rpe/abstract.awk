# drop the TopMetal1 obstruction, since the slice has only its supply straps there and those are pins
/^  OBS/ { obstruction = 1 }
/^  END$/ { obstruction = 0 }
obstruction && /LAYER/ { skip = ($2 == "TopMetal1") }
obstruction && skip { next }
{ print }

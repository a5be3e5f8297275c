# scan_en on M4 instead of M5
/^ *- scan_en + NET scan_en /,/;$/s/LAYER M5 /LAYER M4 /

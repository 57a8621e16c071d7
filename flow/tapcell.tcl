# Row pieces narrower than 14 um, such as those in the gaps between macros,
# are removed, since a cell there would stand within the SRAMs' well distance.
cut_rows -row_min_width 14

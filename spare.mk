# spare cells

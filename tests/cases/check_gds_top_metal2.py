top = layout.top_cells()[0]
top.shapes(layout.layer(top_metal2_layers[0], 0)).insert(db.DBox(40.0, 40.0, 50.0, 60.0))


.. image:: top_place.png

The picture is run top-4, drawn by ``scripts/layout_png.py`` from the placed
database's DEF with the kit's LEFs and the temporary partition view.

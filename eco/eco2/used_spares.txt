# Spares that ECO 2 connects
spare_g51_aoi22
spare_g51_inv0
spare_g51_oai22
spare_g51_inv1
spare_g46_aoi22
spare_g46_inv0
spare_g46_oai22
spare_g46_inv1

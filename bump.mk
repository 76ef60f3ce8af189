# staggered bump map

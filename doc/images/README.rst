Layout pictures
===============

``rce_top_placed.png`` was made by ``make picture`` from the placed top
(``make place-top``) whose placement timing report gives a worst setup slack
of -23.6 ps and 68% utilization. The partitions are drawn as light blue
blocks with their names, and the top's standard cells as grey dots in the
strips and channels.

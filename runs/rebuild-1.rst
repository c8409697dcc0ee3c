rebuild-1: versions 1.0, 1.1, 1.2 and S3 after the start of 1.3
===================================================================

The layouts of versions 1.0, 1.1, 1.2 and S3 were rebuilt from an empty
build folder at commit ``bb8b844``, which holds the spare step, the port
buffers of the tree and global route stages, the two-mode timing of the
final stage and the RTL patch of version 1.3. The work tree differed from
it only in the picture scripts and their make rules. The targets were ``make
synth place route gds`` and ``make v12`` side by side, then ``make eco``
and ``make s3`` side by side, with ``THREADS=4``. Each pair took about 2.5
minutes from synthesis to GDS, and the ECO checked its start against
``eco/start.sha256``::

   eco: checking the start against eco/start.sha256
   build/flow/final.def: OK
   build/flow/final.v: OK

Every routed DEF and netlist equals that of ``runs/signoff-9.rst``:

=======  ===================  ===================  ==============
Version  Routed DEF, sha256   Routed netlist       Equal
=======  ===================  ===================  ==============
1.0      ``422421311d7d``     ``04608f40e55a``     yes
1.1      ``a68bab3ac52b``     ``4d3e265a729c``     yes
1.2      ``fb4949ea71b8``     ``c69dd61a4d9e``     yes
S3       ``de0abb1defb1``     ``292f04c05f2a``     yes
=======  ===================  ===================  ==============

The spare step and the port buffers therefore leave the earlier layouts
alone, as their settings name no ``spare_cells`` and repair leaves none of
their input ports bare. No sign-off ran on these builds.

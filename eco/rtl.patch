diff --git a/rtl/filter_engine.sv b/rtl/filter_engine.sv
index 4a9bf18..ad15d83 100644
--- a/rtl/filter_engine.sv
+++ b/rtl/filter_engine.sv
@@ -184,14 +184,14 @@ module filter_engine
   );
 
   // Output select per side
-  // Either side in bypass leaves both sides unmodified. Each side keeps its own flag up to here.
+  // A side in bypass leaves its own samples unmodified, and the other side is still filtered.
   logic p_take;
   logic q_take;
   logic p_chroma_take;
   logic q_chroma_take;
 
-  assign p_take = filter_on & ~p_keep & ~q_keep;
-  assign q_take = filter_on & ~q_keep & ~p_keep;
+  assign p_take = filter_on & ~p_keep;
+  assign q_take = filter_on & ~q_keep;
   assign p_chroma_take = p_take & chroma_on;
   assign q_chroma_take = q_take & chroma_on;
 

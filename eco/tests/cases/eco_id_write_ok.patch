deliberate test bug: a write to ID completes without pslverr again, as in
release 1.3, which the ECO's testbench must catch
--- a/eco/id_read_only.patch
+++ b/eco/id_read_only.patch
@@ -33,7 +33,7 @@
        response_data  <= '0;
      end else if (reply) begin
 -      response_error <= ~(local_hit | return_hit);
-+      response_error <= ~(local_hit | return_hit) | local_error;
++      response_error <= ~(local_hit | return_hit);
        response_data  <= local_data | {16'b0, return_data};
      end
    end
